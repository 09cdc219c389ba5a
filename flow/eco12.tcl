# ============================================================================
# eco12.tcl    Release 1.2 change placed, clocked, stitched and routed
# ============================================================================

# The stage's first session: it writes the repaired database, with the nets
# to route again stripped of their wires, and its detailed route.
# flow/eco12_final.tcl, in a session of its own, runs the antenna rounds,
# the stubs and the fill on the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_change.odb 6_0_change.sdc

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set started [clock seconds]

source $::env(PMA_RX_ROOT)/flow/clock_trunk_hold.tcl
source $::env(PMA_RX_ROOT)/flow/sram_pin_access.tcl
source $::env(PMA_RX_ROOT)/flow/eco_slew.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_sram_slew.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_place.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_clock_leaves.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_scan.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_antenna.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_start.tcl

clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires
clock_trunk::restore $block

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets that the released block does not hold with the same pins
proc rewired_nets {block released} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $released $name] || [dict get $released $name] ne [net_pins $net]} {
      dict set nets $name 1
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Released block
# ----------------------------------------------------------------------------

# Nets whose pins differ from the released block are routed again, and
# the cells that the change kept are compared with where they stood
set released [odb::dbDatabase_create]
odb::read_db $released $::env(RESULTS_DIR)/6_0_eco_in.odb
set released_block [[$released getChip] getBlock]
set released_pins [dict create]
foreach net [$released_block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}
set released_cells [dict create]
foreach inst [$released_block getInsts] {
  if {![string match *__fill_* [[$inst getMaster] getName]]} {
    dict set released_cells [$inst getName] [eco12_place::state $inst]
  }
}
odb::dbDatabase_destroy $released

# ----------------------------------------------------------------------------
# Released clock arrivals
# ----------------------------------------------------------------------------

# The leaves are chosen on the release's own extraction, which the
# project's clock-tree check reads too. The corner extractions, read after
# it, replace it for the repair.
read_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
eco12_clock::measure $block slow

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

remove_fillers

# Before the session's first route, and before the start cells are
# recorded (flow/eco12_start.tcl says why)
eco12_start::renumber_diodes $block

set start [eco12_place::record $block]
set new {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new $inst
  }
}
set differing 0
dict for {name state} $start {
  if {[dict exists $released_cells $name] && [dict get $released_cells $name] ne $state} {
    puts "eco12: $name is not as released: $state"
    incr differing
  }
}
set dropped [llength [lmap name [dict keys $released_cells] {
  if {[dict exists $start $name]} continue
  set name
}]]
puts "eco12: [dict size $start] start cells, $differing not as released, $dropped released cells removed, [llength $new] new cells"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The incremental global route takes every cell placed and routes again
# only the nets whose cells move after it starts. The new cells therefore
# wait at the core's corner until it has started.
set core [$block getCoreArea]
foreach inst $new {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
reserved_blockages_lift
global_route -start_incremental

eco12_place::seed $new

eco12_place::spread $block $start
eco12_place::legalize $block $start

lassign [eco12_place::changed $block $start] moved resized removed
if {[llength $moved] || [llength $resized] || [llength $removed]} {
  error "eco12: placing the new cells changed [llength [concat $moved $resized $removed]] start cells"
}
puts "eco12: [llength $new] new cells placed, no start cell moved"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each new flop takes a leaf within reach of where it stands, or moves to
# a farther leaf and is legalized there alone
set flops {}
set channel [open $::env(RESULTS_DIR)/new_flops.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master root source
  if {$name eq "instance" || $name eq ""} {
    continue
  }
  set flop [$block findInst $name]
  if {$flop eq "NULL" || [lsearch -exact $new $flop] < 0} {
    error "eco12: new flop $name is not a new cell of the change"
  }
  foreach pin {CLK SCD} {
    if {[[$flop findITerm $pin] getNet] ne "NULL"} {
      error "eco12: new flop $name has $pin connected"
    }
  }
  lappend flops [list $name $root $source]
}
close $channel
puts "eco12: [llength $flops] new flops"

set chosen [eco12_clock::plan $block $flops]
eco12_clock::report $::env(RESULTS_DIR)/6_0_eco12_leaves.tsv
set placed [eco12_place::record $block]
set gathered [eco12_clock::gather $block $chosen]
eco12_place::legalize $block $placed
eco12_clock::attach $block $chosen
eco12_clock::verify_spans $block $chosen $::env(RESULTS_DIR)/6_0_eco12_leaves.tsv
set placed [eco12_place::record $block]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

eco12_scan::read_order $::env(RESULTS_DIR)/6_0_scan_chains.tsv
eco12_scan::verify $block
eco12_scan::stitch $block $flops
eco12_scan::summary
eco12_scan::write_order $::env(RESULTS_DIR)/scan_chains.tsv
eco12_scan::join_enable $block [lmap entry $flops {lindex $entry 0}] $start

eco12_place::legalize $block $placed
write_db $::env(RESULTS_DIR)/6_0_eco12_placed.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed [eco12_place::record $block]

# The repair works on the new and rewired nets alone, and every other net
# is dont_touch meanwhile. Left free, repair_design put a second clkbuf_1
# on 27 SRAM input nets that the release's own repair had buffered.
set touched [rewired_nets $block $released_pins]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
    set found [sta::find_net [$net getName]]
    if {$found eq "NULL"} {
      error "eco12: net [$net getName] not found by the timer"
    }
    lappend held $found
  }
}
puts "eco12: repair on [dict size $touched] nets, [llength $held] held"
set_dont_touch $held
repair_design
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $held
eco_slew::repair $::env(REPORTS_DIR)/6_0_eco12_slew.rpt
eco12_sram_slew::repair

eco12_place::legalize $block $placed
check_placement -verbose

lassign [eco12_place::changed $block $start] moved resized removed
if {[llength $moved]} {
  error "eco12: [llength $moved] start cells moved, first [lindex $moved 0]"
}
puts "eco12: repair resized [llength $resized] and removed [llength $removed] start cells"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net whose pins are not those of the released block, every net of a
# new, moved or resized cell, and every net without a wire
set nets [rewired_nets $block $released_pins]
set rewired [dict size $nets]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [eco12_place::state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set edited [expr {[dict size $nets] - $rewired}]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] 1
    incr unrouted
  }
}

set faults 0
set report [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $report] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string map {\\ {}} [string range $source 4 end]]
    if {[$block findNet $name] ne "NULL" && ![dict exists $nets $name]} {
      dict set nets $name 1
      incr faults
    }
  }
}
close $report

set split [split_nets $block $nets]
foreach name $split {
  dict set nets $name 1
}

puts "eco12: $rewired nets with new pins, $edited more nets of edited cells, $unrouted without a wire,\
      $faults with router faults and [llength $split] split on a pin at a gcell line are routed again"

foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_iterations 30 -allow_congestion
reserved_blockages_restore
sram_pin_access::swap_to_access
write_db $::env(RESULTS_DIR)/6_0_eco12_repaired.odb

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

clock_trunk::restore $block
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco12_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/6_0_eco12_routed.odb
