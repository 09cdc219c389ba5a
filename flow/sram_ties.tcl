# ============================================================================
# sram_ties.tcl    Tie cells of the SRAM inputs moved next to their pins
# ============================================================================

# Each tied SRAM input has a tie cell of its own, which the floorplan puts at
# the pin. Global placement then spreads these cells, which have one load
# each, up to 390 um away into the logic band, and a tie net that long
# crosses the channel on met4. Two of them at g_table[6] wmask0 broke the
# met4 rule at the SRAM pin in R25 (ratio 2,023 and 2,223 against 400). The
# tie cell goes back beside its pin here, on the routed block, and the
# caller legalizes it and routes its net again.

namespace eval sram_ties {
  variable sram  sky130_sram_1kbyte_1rw1r_32x256_8
  variable tie   sky130_fd_sc_hd__conb_1
  # A tie cell nearer its pin than this is left where it is
  variable reach 20.0
}

# The nearest point to x y where a cell of the width fits on a row, so that
# the legalizer starts from a row and not from beside a channel's end
proc sram_ties::on_row {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx  [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set cost [expr {abs($rx - $x) + abs([$box yMin] - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $rx [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

# Moves each far tie cell of an SRAM input to a point just outside the edge
# that holds the pin, and returns the cells moved, PLACED and unlegalized
proc sram_ties::move {} {
  variable sram
  variable tie
  variable reach
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width  [[[ord::get_db] findMaster $tie] getWidth]
  set moved  {}

  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni [list $sram ${sram}_access]} {
      continue
    }
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      # The net's driver, if it is a tie cell
      set cell "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie} {
          set cell [$other getInst]
        }
      }
      if {$cell eq "NULL"} {
        continue
      }

      set box [$pin getBBox]
      set px  [expr {([$box xMin] + [$box xMax]) / 2}]
      set py  [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$cell getLocation] cx cy
      if {abs($cx - $px) + abs($cy - $py) <= $reach * $dbu} {
        continue
      }

      # Just outside the edge that holds the pin. An edge less than a row
      # from the core's has no row beyond it (the SRAM rows stand 0.15 um
      # inside the core's edges, on the met3 tracks), and the cell goes
      # round the nearer side.
      set side [expr {[$box xMin] <= [$outline xMin] ? "west"
                    : [$box xMax] >= [$outline xMax] ? "east"
                    : [$box yMin] <= [$outline yMin] ? "south" : "north"}]
      if {($side eq "south" && [$outline yMin] - [$core yMin] < $height)
          || ($side eq "north" && [$core yMax] - [$outline yMax] < $height)} {
        set side [expr {$px - [$outline xMin] < [$outline xMax] - $px ? "west" : "east"}]
      }
      set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      switch $side {
        west  { set x [expr {[$outline xMin] - $width}] }
        east  { set x [$outline xMax] }
        south { set x [expr {$px - $width / 2}]; set y [expr {[$outline yMin] - $height}] }
        north { set x [expr {$px - $width / 2}]; set y [$outline yMax] }
      }
      lassign [on_row $x $y $width] x y
      puts [format "sram_ties: %s (%s) %.1f um from %s %s, moved to %.2f %.2f" [$cell getName] [$net getName] \
              [expr {double(abs($cx - $px) + abs($cy - $py)) / $dbu}] [$macro getName] [[$pin getMTerm] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      $cell setPlacementStatus PLACED
      $cell setLocation $x $y
      lappend moved $cell
    }
  }
  puts "sram_ties: [llength $moved] tie cells moved to their SRAM pins"
  return $moved
}
