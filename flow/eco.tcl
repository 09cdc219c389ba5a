# ============================================================================
# eco.tcl    Timing and router-fault ECO on the routed pma_rx
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

# The flow's load script sets no dont-use cells, so without this the repair
# takes the whole library: R23's took probec_p_8, whose met4 stands on a
# reserved track
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source $::env(PMA_RX_ROOT)/flow/clock_trunk_hold.tcl
clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires
clock_trunk::restore $block

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The SPEF is written by eco_extract.tcl in a session of its own, and the
# database is never extracted here. extract_parasitics rewrites each net's
# stored wire as long paths from its driver, and the detailed router reads a
# turn into a point with an end extension as one diagonal segment (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Cells before the edits
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
reserved_blockages_lift
global_route -start_incremental

repair_design
source $::env(PMA_RX_ROOT)/flow/eco_slew.tcl
eco_slew::repair $::env(REPORTS_DIR)/6_0_eco_slew.rpt
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Tie cells that global placement took far from their SRAM pin go back to it
source $::env(PMA_RX_ROOT)/flow/sram_ties.tcl
sram_ties::move

# Only new and resized cells are legalized, the rest stay where they are
# Diodes stay free too. The antenna repair after detailed route places them
# without the chip's padding (R22: 9 padded cells abutted by a diode), and
# the legalizer moves only those that break it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]
      && ![string match *__diode_* [[$inst getMaster] getName]]} {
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
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net of a new, moved or resized cell, and every net that the last
# detailed route left a fault on
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set edited [dict size $nets]

# Nets that the detailed route left without a wire
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] 1
    incr unrouted
  }
}
puts "eco: $unrouted nets without a wire"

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

# The last detailed route split wires at its workers' edges, which lie on
# gcell lines, and left a truncated end there. Where that end is on a pin
# whose access points all lie across the edge, the router takes the pin into
# a worker that has no access point for it and stops (DRT-1231). Every net
# with such an end inside one of its pins is therefore routed again.
set grid [$block getGCellGrid]
set lines [dict create]
foreach x [$grid getGridX] {
  dict set lines x$x 1
}
foreach y [$grid getGridY] {
  dict set lines y$y 1
}
set split 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets [$net getName]]} {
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
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] 1
        incr split
      }
    }
  }
}

puts "eco: $edited nets of edited cells, $faults nets with router faults and $split nets split on a pin at a gcell line are routed again"

foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_iterations 30 -allow_congestion
reserved_blockages_restore

# The nets routed again at SRAM side pins reach them through the pin metal
# of the SRAM copy, as in the base's route. The swap waits for the end of
# the repair, because the copy's Liberty, read after the design, times the
# SRAM arcs faster at the slow corner (R23: clk0 to dout0[30] in 0.393 ns
# against the kit's 0.412 ns).
source $::env(PMA_RX_ROOT)/flow/sram_pin_access.tcl
sram_pin_access::swap_to_access

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

clock_trunk::restore $block
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

# Repair and route again as the route step does, while check_antennas finds
# a net. Every placed cell is locked meanwhile, so that only the new diodes
# move. The repair leaves its diodes FIRM, some against a padded neighbour
# (R22), so they are freed and legalized before the route. It also resets
# its gates' status, so each cell gets its own back. The nets of the new
# diodes lose their wires, and their SRAM stubs are drawn again below.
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
  clock_trunk::restore $block
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds
}
puts "eco: $rounds antenna rounds"

# The rounds check the SRAM copy, whose via3 and stub are pin metal, and
# there OpenROAD's check passed two nets that it fails on the kit's abstract
# with the same wires (R25's tie nets at g_table[6] wmask0[1] and [2]). The
# count on the kit's abstract is logged; diodes added on it were not counted
# at the SRAM's met4 pin, so no round is run on it.
sram_pin_access::swap_to_kit
set kit_antennas [check_antennas]
sram_pin_access::swap_to_access
puts "eco: $kit_antennas nets break an antenna rule on the kit's SRAM abstract"
clock_trunk::verify $block

# ----------------------------------------------------------------------------
# Stubs and fill
# ----------------------------------------------------------------------------

# The nets routed again lost their SRAM pin stubs with their wires, and the
# stub is drawn again. The swap back to the flow's master is the last edit.
sram_pin_access::draw [dict keys $nets]
filler_placement $::env(FILL_CELLS)
global_connect
sram_pin_access::swap_to_kit
check_placement -verbose

# Supply check
# probec_p_8 has its supply pins on met5 only. One such cell makes met5 the
# top layer of the supply nets, from which the grid check feeds them, and
# R23's grid was then cut off whole. The stage stops here, before writing.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
