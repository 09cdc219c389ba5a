# ============================================================================
# reserved_blockages.tcl    Reserved-track blockages lifted for global route
# ============================================================================

# The chip's met4 tracks leave out the reserved lines, but the global router
# takes the average pitch of the remaining tracks (1.227 um) as a uniform
# grid, and so charges each 0.30 um blockage between two tracks with real
# capacity (met4 resource 204,789 with the blockages, 359,339 without). The
# blockages are lifted while the global router works and put back for the
# detailed router, which keeps its spacing from them.
proc reserved_blockages_lift {} {
  set block [ord::get_db_block]
  set met4  [[ord::get_db_tech] findLayer met4]
  set width [ord::microns_to_dbu 0.30]
  set ::reserved_blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4 && [$box getDX] == $width} {
      lappend ::reserved_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "reserved_blockages: [llength $::reserved_blockages] met4 blockages lifted"
}

proc reserved_blockages_restore {} {
  set block [ord::get_db_block]
  set met4  [[ord::get_db_tech] findLayer met4]
  foreach box $::reserved_blockages {
    odb::dbObstruction_create $block $met4 {*}$box
  }
  puts "reserved_blockages: [llength $::reserved_blockages] met4 blockages restored"
}
