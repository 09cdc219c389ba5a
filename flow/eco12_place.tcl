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
# over 20,000 faults. Each new cell whose 20 um bin would pass the target
# moves to the nearest bin with room, searched ring by ring, before it is
# legalized. At 60% (R31) the route still began with 32,683 faults, and a
# full global route of that placement overflowed in the middle of the band
# where the new cells stood.
proc eco12_place::spread {block cells target} {
  set dbu  [$block getDbUnitsPerMicron]
  set size [expr {20 * $dbu}]
  set core [$block getCoreArea]
  set x0   [$core xMin]
  set y0   [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $size}]
  set rows    [expr {([$core yMax] - $y0) / $size}]
  set room    [expr {$target * double($size) * $size}]
  set halo    [expr {30 * $dbu}]

  set waiting [dict create]
  foreach inst $cells {
    dict set waiting $inst 1
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $waiting $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      # The bins along an SRAM's edges hold its pin access and count as
      # full (R32's global route overflowed most at g_table[6]'s top edge)
      set area [expr {2.0 * $room}]
      for {set column [expr {max(0, ([$box xMin] - $halo - $x0) / $size)}]} \
          {$column <= min($columns - 1, ([$box xMax] + $halo - $x0) / $size)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - $halo - $y0) / $size)}]} \
            {$row <= min($rows - 1, ([$box yMax] + $halo - $y0) / $size)} {incr row} {
          dict set used $column,$row $area
        }
      }
      continue
    }
    set key [expr {([$box xMin] - $x0) / $size}],[expr {([$box yMin] - $y0) / $size}]
    if {![dict exists $used $key]} {
      dict set used $key 0.0
    }
    dict set used $key [expr {[dict get $used $key] + double([$box getDX]) * [$box getDY]}]
  }

  set moved 0
  foreach inst $cells {
    set box  [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set home_column [expr {min($columns - 1, max(0, ([$box xMin] - $x0) / $size))}]
    set home_row    [expr {min($rows - 1, max(0, ([$box yMin] - $y0) / $size))}]
    set found {}
    for {set ring 0} {$ring < 40 && $found eq {}} {incr ring} {
      set best {}
      for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
        for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
          if {max(abs($column - $home_column), abs($row - $home_row)) != $ring
              || $column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
            continue
          }
          set filled [expr {[dict exists $used $column,$row] ? [dict get $used $column,$row] : 0.0}]
          if {$filled + $area <= $room} {
            set distance [expr {hypot($column - $home_column, $row - $home_row)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $column $row]
            }
          }
        }
      }
      if {$best ne {}} {
        set found [lrange $best 1 2]
      }
    }
    if {$found eq {}} {
      error "eco12_place: no 20 um bin within 800 um of [$inst getName] has room"
    }
    lassign $found column row
    if {$column != $home_column || $row != $home_row} {
      $inst setLocation [expr {$x0 + $column * $size + $size / 2}] [expr {$y0 + $row * $size + $size / 2}]
      incr moved
    }
    if {![dict exists $used $column,$row]} {
      dict set used $column,$row 0.0
    }
    dict set used $column,$row [expr {[dict get $used $column,$row] + $area}]
  }
  puts "eco12_place: $moved of [llength $cells] new cells moved to a bin under [expr {round($target * 100)}]% of its area"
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
