# ============================================================================
# eco12_final.tcl    The release 1.2 ECO stage's antenna rounds, stubs and
#                    fill, in a session of its own
# ============================================================================

# flow/eco12.tcl places, repairs and routes the change and writes its
# routed database. This session reads that database, the change's own
# database (for the start cells and the new cells) and the repaired
# database (whose nets without a wire are those that the first session
# routed again), and finishes the stage as the first session would have.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco12_routed.odb 6_0_change.sdc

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
source $::env(PMA_RX_ROOT)/flow/eco12_start.tcl

# The routed database holds the SRAMs' routing copy, whose Liberty this
# session must read before any swap of the master
sram_pin_access::swap_to_access
clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires

lassign [eco12_start::read $::env(RESULTS_DIR)/6_0_change.odb] start new
set nets [eco12_start::routed_again $::env(RESULTS_DIR)/6_0_eco12_repaired.odb]
puts "eco12_final: [dict size $start] start cells, [llength $new] new cells, [dict size $nets] nets routed again by the first session"
foreach name [dict keys $nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco12_final: net $name has no wire on the routed database"
  }
}

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

set rounds [eco12_antenna_rounds $block nets $::env(REPORTS_DIR)/6_0_eco12_drc.rpt]

# The rounds check the SRAM routing copy, and the count on the kit's
# abstract is logged as well (no round is run on it)
sram_pin_access::swap_to_kit
set kit_antennas [check_antennas]
sram_pin_access::swap_to_access
puts "eco12: $kit_antennas nets break an antenna rule on the kit's SRAM abstract"
clock_trunk::verify $block

# ----------------------------------------------------------------------------
# Stubs and fill
# ----------------------------------------------------------------------------

sram_pin_access::draw [dict keys $nets]
filler_placement $::env(FILL_CELLS)
global_connect
sram_pin_access::swap_to_kit
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco12: [$net getName] has no wire"
    incr open
  }
}
set channel [open $::env(REPORTS_DIR)/6_0_eco12_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match *__fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
lassign [eco12_place::changed $block $start] moved resized removed
puts "eco12: $added cells added ([llength $new] of the change), [llength $moved] start cells moved,\
      [llength $resized] resized, [llength $removed] removed, [dict size $nets] nets routed again, $open without a wire,\
      $rounds antenna rounds, $violations router faults, [expr {([clock seconds] - $started) / 60}] minutes"
if {[llength $moved] || $open} {
  error "eco12: [llength $moved] start cells moved and $open nets without a wire"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
