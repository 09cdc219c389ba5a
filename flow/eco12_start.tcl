# ============================================================================
# eco12_start.tcl    Start cells of the release 1.2 ECO stage
# ============================================================================

# flow/eco12.tcl calls these on the change's database as it loads it, and
# flow/eco12_final.tcl on a copy of the same database read again, so that
# both sessions of the stage judge against the same start cells.

namespace eval eco12_start {}

# repair_antennas numbers its diodes ANTENNA_<n> on from the count of such
# cells and crashes where the number is taken (signal 11 in setDiodeLoc).
# The change swept some of release 1.1's diodes, so the highest-numbered
# take the numbers left free. This is done before the stage's first route,
# because the detailed router loses a cell renamed later, and before the
# start cells are recorded, so that a renamed diode counts as a start cell
# that did not move (the comparison with the release names it).
proc eco12_start::renumber_diodes {block} {
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer $numbers]
  set free {}
  set index 0
  for {set number 1} {$number <= [llength $numbers]} {incr number} {
    if {[lindex $numbers $index] == $number} {
      incr index
    } else {
      lappend free $number
    }
  }
  foreach number $free high [lrange [lreverse $numbers] 0 [expr {[llength $free] - 1}]] {
    [$block findInst ANTENNA_$high] rename ANTENNA_$number
    puts "eco12: diode ANTENNA_$high renamed ANTENNA_$number"
  }
}

# The change's database read again on its own, its diodes numbered as the
# first session numbered them and without its fill cells, which the first
# session removed before it recorded the start cells: returns the start
# cells' record and the names of the new (unplaced) cells
proc eco12_start::read {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      odb::dbInst_destroy $inst
    }
  }
  renumber_diodes $block
  set start [eco12_place::record $block]
  set new {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend new [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $start $new]
}

# The signal nets without a wire in the first session's repaired database,
# which are those that it stripped to route again and those that had none
proc eco12_start::routed_again {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $nets
}
