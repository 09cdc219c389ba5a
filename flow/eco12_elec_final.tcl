# ============================================================================
# eco12_elec_final.tcl    The electrical stage's last route, in a session of
#                         its own, and its fill
# ============================================================================

# flow/eco12_elec.tcl splits the nets over a limit, routes them and writes
# its routed database with the names of the nets that it routed. Its
# session's router kept a fault that the stored database does not hold
# (that script says which, and run R46's record how it was found). This
# session reads the stored database, routes it again in full with the
# router's repair passes, and judges the faults of this route: a fault left
# here is tried as the stage tried it before (new cells beside it moved,
# its nets routed again), and one that is still left stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco12_elec_routed.odb 6_0_elec_in.sdc

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl

set block [ord::get_db_block]
set started [clock seconds]

source $::env(PMA_RX_ROOT)/flow/clock_trunk_hold.tcl
source $::env(PMA_RX_ROOT)/flow/sram_pin_access.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_antenna.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_faults.tcl

# The routed database holds the SRAMs' routing copy, whose Liberty this
# session must read before any swap of the master (R46's first start of
# this session crashed in swapMaster without it); no SRAM is swapped here
sram_pin_access::swap_to_access

clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires
set released_cells [eco12_faults::released $::env(RESULTS_DIR)/6_0_eco_in.odb]
set trunks [dict create]
foreach name [dict keys $::clock_trunk::held] {
  dict set trunks $name 1
}

# The nets that the stage routed, for the SRAM side pins' stubs
set nets [dict create]
set channel [open $::env(RESULTS_DIR)/6_0_eco12_elec_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    close $channel
    error "eco12_elec_final: no net $name"
  }
  dict set nets $name 1
}
close $channel
puts "eco12_elec_final: [dict size $nets] nets routed by the stage"

clock_trunk::restore $block
set report $::env(REPORTS_DIR)/6_0_eco12_elec_final_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set rounds [eco12_antenna_rounds $block nets $report]


# A fault that this route leaves is tried up to twice: the new cells within
# 2 um of it move away (eco12_faults::movers and move: no clock cell, no
# released cell), and their nets and the fault's signal nets are routed
# again. These tries were written for the fault that the stage's own
# session kept in R40 to R45; R45 moved both cells beside it and the fault
# stayed, so they are kept here for a fault of a route in a session that
# reads the stored database, which none of those runs had.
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
  puts "eco12_elec_final: [llength $faults] faults left, [dict size $movers] new cells moved away: [lrange [dict keys $movers] 0 9];\
        [dict size $faulty] signal nets routed again (try $try): [lrange [dict keys $faulty] 0 9]"
  foreach name [dict keys $faulty] {
    if {[dict exists $trunks $name]} {
      error "eco12_elec_final: trunk $name would be routed again"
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
write_db $::env(RESULTS_DIR)/6_0_eco12_elec_final_routed.odb

set antennas [check_antennas]
puts "eco12_elec_final: $antennas nets break an antenna rule on the SRAM routing copy"
sram_pin_access::swap_to_kit
set kit_antennas [check_antennas]
sram_pin_access::swap_to_access
puts "eco12_elec_final: $kit_antennas nets break an antenna rule on the kit's SRAM abstract"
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
    puts "eco12_elec_final: [$net getName] has no wire"
    incr open
  }
}
set channel [open $report]
set faults [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco12_elec_final: [dict size $nets] nets routed by the stage, $faults router faults, $rounds antenna rounds, $antennas antenna nets,\
      $open without a wire, [expr {([clock seconds] - $started) / 60}] minutes"
if {$open || $faults || $antennas || $kit_antennas} {
  error "eco12_elec_final: $open nets without a wire, $faults router faults, $antennas and $kit_antennas antenna nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
