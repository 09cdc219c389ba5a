# ============================================================================
# eco12_place.tcl    New cells placed beside the logic they connect
# ============================================================================

namespace eval eco12_place {
  # A net with more pins than this (a reset, a branch of the scan enable)
  # pulls a cell only once no cell is left that other nets can place
  variable fanout 24
  # Pins that say nothing of where a cell belongs
  variable ignored {CLK GATE_N SCD SCE}
}

proc eco12_place::state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Mean location of the placed pins and ports on a cell's signal nets, the
# cells still waiting left out. Wide nets count only where asked.
proc eco12_place::centroid {inst waiting wide} {
  variable fanout
  variable ignored
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $ignored} {
      continue
    }
    if {!$wide && [llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced] || [dict exists $waiting $cell]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points]} {
    return {}
  }
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Cells next to placed logic go first, each to the centroid of its placed
# pins, then the cells next to those, until every cell stands. A round sees
# only the cells placed before it. Seeded through the scan enable, the new
# flops of the change went to its buffers at the south edge, and their
# cones after them.
proc eco12_place::seed {cells} {
  set waiting [dict create]
  foreach inst $cells {
    dict set waiting $inst 1
  }
  set round 0
  while {[dict size $waiting]} {
    incr round
    set spots {}
    foreach wide {0 1} {
      foreach inst [dict keys $waiting] {
        set point [centroid $inst $waiting $wide]
        if {$point ne {}} {
          lappend spots $inst $point
        }
      }
      if {[llength $spots]} {
        break
      }
    }
    if {![llength $spots]} {
      error "eco12_place: [dict size $waiting] new cells connect to no placed cell"
    }
    foreach {inst point} $spots {
      set master [$inst getMaster]
      $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
                        [expr {[lindex $point 1] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict unset waiting $inst
    }
    puts "eco12_place: round $round seeds [expr {[llength $spots] / 2}] cells"
  }
}

# Seeded at their centroids, R30's new cells filled 40 um bins beside the
# detector to 88 to 99% of their area, and its detailed route began with
# over 20,000 faults. Moved bin by bin to 20 um bins under a target share
# of their area, R31 (60%) began with 32,683 and R32 (45%) with 23,965,
# still 1,755 after eight passes. A global placement of the new cells
# alone, from their seeds, with every start cell LOCKED, spreads them to
# the block's placement density instead; in a trial of this stage outside
# make its route began with 8,259 faults and ended with none after 14
# passes.
proc eco12_place::spread {block recorded} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $recorded [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalizes with every cell that is still as recorded LOCKED, so that only
# new and edited cells move, and gives each locked cell its status back
proc eco12_place::legalize {block recorded} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $recorded $name]
        && [dict get $recorded $name] eq [state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Cells of the record that stand elsewhere, that have another master, and
# that are gone
proc eco12_place::changed {block recorded} {
  set moved {}
  set resized {}
  set removed {}
  dict for {name state} $recorded {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    set now [state $inst]
    if {[lindex $now 0] ne [lindex $state 0]} {
      lappend resized $name
    } elseif {$now ne $state} {
      lappend moved $name
    }
  }
  return [list $moved $resized $removed]
}

proc eco12_place::record {block} {
  set recorded [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set recorded [$inst getName] [state $inst]
    }
  }
  return $recorded
}
