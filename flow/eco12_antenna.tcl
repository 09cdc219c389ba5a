# ============================================================================
# eco12_antenna.tcl    Antenna rounds of a release 1.2 ECO session
# ============================================================================

# The rounds of the ECO stage's second session (flow/eco12_final.tcl), the
# fix stage and the electrical stage; flow/eco12.tcl uses split_nets.

# Nets whose wire the last detailed route split at a gcell line, with the
# truncated end inside one of their own pins, leaving out those named. The
# next route finds such a pin in a worker that holds none of its access
# points and stops (DRT-1231), so their wires are destroyed ahead of it.
proc split_nets {block skip} {
  set grid  [$block getGCellGrid]
  set lines [dict create]
  foreach x [$grid getGridX] {
    dict set lines x$x 1
  }
  foreach y [$grid getGridY] {
    dict set lines y$y 1
  }
  set found [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    $decoder begin $wire
    set ends {}
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ([dict exists $lines x$x] || [dict exists $lines y$y])} {
          lappend ends $x $y
        }
      }
    }
    foreach {x y} $ends {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set found [$net getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# The antenna repair routes its nets again globally and, in a session that
# has run the incremental route, marks their guides congested. The
# detailed router then refuses the whole block (DRT-0352). Those guides are
# written again unmarked, and the route's fault report judges the nets.
proc unmark_guides {block} {
  set names {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      lappend names [$net getName]
    }
  }
  set names [lsort -unique $names]
  puts "eco12: congested guides written again on [llength $names] nets: [lrange $names 0 9]"
}

# Rounds of repair_antennas and detailed_route while a net breaks a rule,
# at most MAX_REPAIR_ANTENNAS_ITER_DRT. As in the release's ECO stage, every
# placed cell is locked so that only the new diodes move, and every cell
# gets its own status back before the route. The nets of new diodes and of
# split wires join the dict named by nets_name. Returns the rounds run.
proc eco12_antenna_rounds {block nets_name report} {
  upvar 1 $nets_name nets
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {
    set status [dict create]
    foreach inst [$block getInsts] {
      set placement [$inst getPlacementStatus]
      dict set status $inst $placement
      if {$placement eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas
    foreach inst [$block getInsts] {
      if {![dict exists $status $inst]} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
          }
        }
      } elseif {[dict get $status $inst] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $status $inst]
      }
    }
    detailed_placement
    dict for {inst placement} $status {
      $inst setPlacementStatus $placement
    }
    foreach name [split_nets $block [dict create]] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
      dict set nets $name 1
      puts "eco12_antenna: $name split on a pin, routed again"
    }
    unmark_guides $block
    clock_trunk::restore $block
    detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr rounds
  }
  puts "eco12_antenna: $rounds antenna rounds"
  return $rounds
}
