# ============================================================================
# eco12_elec.tcl    Slew and capacitance of the release 1.2 change, mended
#                   on its routed database
# ============================================================================

# The fix stage repairs the new nets before it routes them again, and its
# repair sees no wire on the nets that it edits: in R37 a nor2_8 of the
# copied read multiplexer drove 486 fF once routed, and a frame register
# drove 495 fF of released and new loads, a net that the repair may not
# buffer at all. This stage reads the fix stage's final database with its
# extraction at ss and ff, and splits every net over a slew or capacitance
# limit that a new cell drives or loads by a new buf_8 beside its driver:
# a released driver gives the buffer its new loads and keeps its released
# ones, and a new driver gives the buffer all its loads. Only the new
# buffers move; their nets are routed again with the clock trunks held, and
# the stage ends as the fix stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_elec_in.odb 6_0_elec_in.sdc

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set started [clock seconds]

source $::env(PMA_RX_ROOT)/flow/clock_trunk_hold.tcl
source $::env(PMA_RX_ROOT)/flow/sram_pin_access.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_place.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_antenna.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_faults.tcl

clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires

# Cells of release 1.1's final database
set released [odb::dbDatabase_create]
odb::read_db $released $::env(RESULTS_DIR)/6_0_eco_in.odb
set released_cells [dict create]
foreach inst [[[$released getChip] getBlock] getInsts] {
  dict set released_cells [$inst getName] 1
}
odb::dbDatabase_destroy $released

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_elec_in_$corner.spef
}

# ----------------------------------------------------------------------------
# Nets over a limit
# ----------------------------------------------------------------------------

# Nets of the pins that report_check_types lists as violators. A line
# that names a violation in a form not read here stops the stage.
proc elec_report_nets {block path} {
  set found [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {[regexp {VIOLATED} $line]} {
        close $channel
        error "eco12_elec: line of $path not read: $line"
      }
      continue
    }
    set cut [string last / $pin]
    if {$cut < 0} {
      continue
    }
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      close $channel
      error "eco12_elec: no instance for pin $pin of $path"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set found [[$iterm getNet] getName] 1
    }
  }
  close $channel
  return $found
}

proc elec_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc elec_violators {block path} {
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  return [elec_report_nets $block $path]
}

# A slew of 1.2 ns in place of the 1.5 ns design limit, so that a net that
# routing again makes a little slower is split too; capacitance keeps the
# cells' own limits
set_max_transition 1.2 [current_design]
set over [elec_violators $block $::env(REPORTS_DIR)/6_0_eco12_elec_before.rpt]
puts "eco12_elec: [dict size $over] nets over a slew or capacitance limit"

# ----------------------------------------------------------------------------
# Splits
# ----------------------------------------------------------------------------

remove_fillers
set start [eco12_place::record $block]
reserved_blockages_lift
global_route -start_incremental

set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set nets [dict create]
set count 0
set left {}
foreach name [dict keys $over] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    lappend left $name
    continue
  }
  set driver NULL
  set released_loads {}
  set new_loads {}
  set diodes {}
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $iterm
    } elseif {[dict exists $released_cells [$inst getName]]} {
      lappend released_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || $macro} {
    puts "eco12_elec: net $name has no cell driver or reaches an SRAM, not split"
    lappend left $name
    continue
  }
  set released_driver [dict exists $released_cells [[$driver getInst] getName]]
  if {$released_driver} {
    set moving $new_loads
  } else {
    set moving [concat $released_loads $new_loads]
  }
  if {![llength $moving]} {
    puts "eco12_elec: net $name has a released driver and no new load, not split"
    lappend left $name
    continue
  }
  # A diode stands beside the load that it protects and goes with it: left
  # on the driver's side, a trial on R37's database kept the whole wire
  # there and the driver's slew at 6.69 ns
  set staying [expr {$released_driver ? $released_loads : {}}]
  set diodes_moved 0
  foreach diode $diodes {
    lassign [elec_center [$diode getInst]] dx dy
    set best {}
    foreach group {moving staying} {
      foreach iterm [set $group] {
        lassign [elec_center [$iterm getInst]] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $group]
        }
      }
    }
    if {[lindex $best 1] eq "moving"} {
      lappend moving $diode
      incr diodes_moved
    }
  }
  set cell   [odb::dbInst_create $block $buffer eco12_elec_split_$count]
  set output [odb::dbNet_create $block eco12_elec_split_${count}_net]
  incr count
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [elec_center [$driver getInst]] x y
  $cell setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $cell setPlacementStatus PLACED
  dict set nets $name 1
  dict set nets [$output getName] 1
  puts "eco12_elec: net $name split by [$cell getName]: [expr {$released_driver ? "released" : "new"}] driver,\
        [llength $released_loads] released and [llength $new_loads] new loads, [expr {[llength $moving] - $diodes_moved}] loads\
        and $diodes_moved of [llength $diodes] diodes moved to the buffer"
}
puts "eco12_elec: $count nets split, [llength $left] over a limit left as they are: [lrange $left 0 19]"

eco12_place::legalize $block $start
check_placement -verbose
lassign [eco12_place::changed $block $start] moved resized removed
if {[llength $moved] || [llength $resized] || [llength $removed]} {
  error "eco12_elec: cells of the fix stage's database changed: [lrange [concat $moved $resized $removed] 0 19]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set trunks [dict create]
foreach name [dict keys $::clock_trunk::held] {
  dict set trunks $name 1
}
foreach name [dict keys $nets] {
  if {[dict exists $trunks $name]} {
    error "eco12_elec: trunk $name would be routed again"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco12_elec: [dict size $nets] nets routed again"

global_route -end_incremental -congestion_iterations 30 -allow_congestion
reserved_blockages_restore
sram_pin_access::swap_to_access
clock_trunk::restore $block
set report $::env(REPORTS_DIR)/6_0_eco12_elec_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set rounds [eco12_antenna_rounds $block nets $report]

# A fault that the router's passes leave stays where it is when its nets
# are only routed again: R40 and R41 kept one met3 spacing between a VSS
# via stack and the wire of a released net into the pin of a new nand4
# beside it, through two antenna rounds and, in R41, two new global routes
# of the net. Each try moves the new cells within 2 um of a fault away from
# it (eco12_faults::movers and move: no clock cell, no released cell) and
# routes again their nets and the faults' signal nets, up to twice.
for {set try 1} {$try <= 2} {incr try} {
  set faults [eco12_faults::read $report]
  if {![llength $faults]} {
    break
  }
  set faulty [dict create]
  foreach fault $faults {
    foreach name [lindex $fault 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set faulty $name 1
      }
    }
  }
  set movers [eco12_faults::movers $block $faults $released_cells 2]
  reserved_blockages_lift
  global_route -start_incremental
  if {[dict size $movers]} {
    foreach name [eco12_faults::move $block $movers] {
      dict set faulty $name 1
    }
  }
  puts "eco12_elec: [llength $faults] faults left, [dict size $movers] new cells moved away: [lrange [dict keys $movers] 0 9];\
        [dict size $faulty] signal nets routed again (try $try): [lrange [dict keys $faulty] 0 9]"
  foreach name [dict keys $faulty] {
    if {[dict exists $trunks $name]} {
      error "eco12_elec: trunk $name would be routed again"
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set nets $name 1
  }
  global_route -end_incremental -congestion_iterations 30 -allow_congestion
  reserved_blockages_restore
  clock_trunk::restore $block
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds [eco12_antenna_rounds $block nets $report]
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_0_eco12_elec_routed.odb

set antennas [check_antennas]
puts "eco12_elec: $antennas nets break an antenna rule on the SRAM routing copy"
sram_pin_access::swap_to_kit
set kit_antennas [check_antennas]
sram_pin_access::swap_to_access
puts "eco12_elec: $kit_antennas nets break an antenna rule on the kit's SRAM abstract"
clock_trunk::verify $block

# ----------------------------------------------------------------------------
# Stubs, fill and summary
# ----------------------------------------------------------------------------

sram_pin_access::draw [dict keys $nets]
filler_placement $::env(FILL_CELLS)
global_connect
sram_pin_access::swap_to_kit
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco12_elec: [$net getName] has no wire"
    incr open
  }
}
set channel [open $report]
set faults [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco12_elec: $count nets split, $faults router faults, $rounds antenna rounds, $antennas antenna nets,\
      $open without a wire, [expr {([clock seconds] - $started) / 60}] minutes"
if {$open || $faults || $antennas || $kit_antennas} {
  error "eco12_elec: $open nets without a wire, $faults router faults, $antennas and $kit_antennas antenna nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
