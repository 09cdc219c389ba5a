# ============================================================================
# eco_slew.tcl    Slew misses that the extracted timing still shows
# ============================================================================

# repair_design judges each net on the resizer's own parasitics, and in the
# ECO, where the wires come from the detailed route, it has none (EST-0027)
# and takes no wire at all. R25's ECO so left _558_/B at 1.516 ns against
# 1.5 at the slow corner: a buf_6 drives it over 1,365 um of wire (310 fF,
# 0.68 ns of wire delay), which the extraction read by the session times.
# Each cell input that the extracted timing still puts over its slew limit
# gets a buffer halfway along its net, outside any macro.

namespace eval eco_slew {
  variable buffer sky130_fd_sc_hd__buf_6
  # Clearance of a buffer from a macro's edge, um
  variable clearance 10.0
}

# Pins of standard cells over their slew limit, with limit and slew, from
# the timing report, which the session's SPEF and repairs give. Other pins
# over their limit (the SRAMs') are listed and left.
proc eco_slew::violators {report} {
  report_check_types -max_slew -violators -digits 4 > $report
  set pins {}
  foreach violation [parse $report] {
    set name [lindex $violation 0]
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      error "eco_slew: pin $name of the slew report not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [string match sky130_fd_sc_hd__* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $violation
    } elseif {$iterm ne "NULL"} {
      puts "eco_slew: $name of [[[$iterm getInst] getMaster] getName] at [lindex $violation 2] ns against [lindex $violation 1] is left"
    } else {
      puts "eco_slew: $name at [lindex $violation 2] ns against [lindex $violation 1] is no instance pin and is left"
    }
  }
  return $pins
}

# Name, limit and slew of each violation in the report. A miss that the
# pattern does not read would go unrepaired, so a line that names a
# violation in any other form stops the stage.
proc eco_slew::parse {report} {
  set violations {}
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit slew]} {
      lappend violations [list $name $limit $slew]
    } elseif {[string first VIOLATED $line] >= 0} {
      error "eco_slew: line of $report not read: $line"
    }
  }
  return $violations
}

# A point halfway between the net's driver and the pin, moved out of any
# macro to the nearer side of it
proc eco_slew::halfway {iterm} {
  variable clearance
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$iterm getNet]
  set driver "NULL"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    error "eco_slew: net [$net getName] has no cell driver"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok lx ly
  set x [expr {($dx + $lx) / 2}]
  set y [expr {($dy + $ly) / 2}]
  set margin [expr {round($clearance * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $margin : [$box xMax] + $margin}]
    }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_slew::repair {report} {
  variable buffer
  set count 0
  foreach violator [violators $report] {
    lassign $violator name limit slew
    set pin   [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "eco_slew: $name at $slew ns against $limit is on a clock net and left to the tree"
      continue
    }
    set point [halfway $iterm]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $point \
      -buffer_name eco_slew_ -net_name eco_slew_net_
    puts [format "eco_slew: %s at %s ns against %s, buffer at %.1f %.1f" $name $slew $limit {*}$point]
    incr count
  }
  puts "eco_slew: $count pins over the slew limit buffered"
}
