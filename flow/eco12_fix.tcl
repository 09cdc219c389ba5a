# ============================================================================
# eco12_fix.tcl    Router faults left by the release 1.2 ECO stage, fixed
# ============================================================================

# The ECO stage's last detailed route can end with faults where a new cell
# stands so close to a released one that the router finds no access to
# both (R33: a cluster of met1 shorts between a new net and a clock leaf).
# And its repair, before the route, saw no wire on the new nets: in R33 a
# nand2_2 and an inv_1 of the quality unit drove 34 and 31 loads through
# 0.23 and 0.21 pF with 1.9 and 2.5 ns of slew, and the window sum missed
# setup by 0.74 ns at ss once routed and extracted.
#
# This stage reads the stage's filled database with its extraction at each
# corner, repairs the nets of the new cells alone (every released cell and
# net dont_touch), gives every new cell beside a fault room of its own
# (placement padding of two sites each side, every other cell locked),
# routes again the nets of the faults and of the edited cells, with the
# clock trunks held, and ends as the ECO stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fix_in.odb 6_0_fix_in.sdc

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set started [clock seconds]

source $::env(PMA_RX_ROOT)/flow/clock_trunk_hold.tcl
source $::env(PMA_RX_ROOT)/flow/sram_pin_access.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_place.tcl
source $::env(PMA_RX_ROOT)/flow/eco12_antenna.tcl

clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires

# Cells of release 1.1's final database, which stay where they are
set released [odb::dbDatabase_create]
odb::read_db $released $::env(RESULTS_DIR)/6_0_eco_in.odb
set released_cells [dict create]
foreach inst [[[$released getChip] getBlock] getInsts] {
  dict set released_cells [$inst getName] 1
}
odb::dbDatabase_destroy $released

# ----------------------------------------------------------------------------
# Faults of the stage's last route
# ----------------------------------------------------------------------------

proc read_faults {path} {
  set faults {}
  set channel [open $path]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend faults [list $type $nets $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "eco12_fix: line of $path not read: $line"
    }
  }
  close $channel
  return $faults
}

set faults [read_faults $::env(FIX_DRC_REPORT)]
puts "eco12_fix: [llength $faults] faults in the stage's last route"

# The leaves are judged on the stage's nominal extraction, which its own
# timing step and the plan's released arrivals read too; the corner
# extractions, read after it, replace it for the repair
read_spef $::env(RESULTS_DIR)/6_0_fix_in.spef
sta::worst_slack_cmd max
source $::env(PMA_RX_ROOT)/flow/eco12_clock_leaves.tcl
set leaf_arrivals [dict create]
set channel [open $::env(RESULTS_DIR)/6_0_eco12_leaves.tsv]
while {[gets $channel line] >= 0} {
  set leaf [lindex [split $line \t] 0]
  if {$leaf eq "leaf" || $leaf eq ""} {
    continue
  }
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "eco12_fix: no leaf net $leaf"
  }
  set now {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set time [eco12_clock::latest [eco12_clock::sta_pin $iterm] slow]
      if {$time ne "" && ($now eq "" || $time > $now)} {
        set now $time
      }
    }
  }
  if {$now eq ""} {
    error "eco12_fix: leaf $leaf has no arrival at ss"
  }
  dict set leaf_arrivals $leaf $now
}
close $channel

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_fix_in_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
set start [eco12_place::record $block]

# New cells within 2 um of a fault
set movers [dict create]
set nets [dict create]
foreach fault $faults {
  lassign $fault type names x0 y0 x1 y1 layer
  foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
      dict set nets $name 1
    }
  }
  set box [list [expr {round(($x0 - 2) * $dbu)}] [expr {round(($y0 - 2) * $dbu)}] \
                [expr {round(($x1 + 2) * $dbu)}] [expr {round(($y1 + 2) * $dbu)}]]
  foreach inst [$block getInsts] {
    if {[dict exists $released_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] >= [lindex $box 0] && [$cell xMin] <= [lindex $box 2] &&
        [$cell yMax] >= [lindex $box 1] && [$cell yMin] <= [lindex $box 3]} {
      dict set movers [$inst getName] $inst
    }
  }
}
puts "eco12_fix: [dict size $movers] new cells beside the faults: [lrange [dict keys $movers] 0 19]"
puts "eco12_fix: [dict size $nets] nets of the faults: [lrange [dict keys $nets] 0 19]"

# ----------------------------------------------------------------------------
# Leaves that the new flops made late
# ----------------------------------------------------------------------------

# In R33 the global route took a leaf of the status load gate round the
# crowded region to its three new flops, 85 to 135 um out, at seven times
# its released length, and the leaf came 0.42 ns later (clk_ring skew
# 0.716 ns against the 0.6 ns cap). A new buffer stage for those flops
# could not serve: fed from the trunk, the trunk had to be routed again
# and ended faulty (R34, R35); fed from the leaf, the stage itself put the
# flops at 2.983 ns (R36, skew 0.800 ns). So each new flop of a leaf whose
# latest arrival at ss now lies more than FIX_LEAF_RISE after its released
# one goes to the leaf of the same gate whose released sinks lie nearest
# to it, and, when the nearest of them is more than FIX_LEAF_NEAR um away,
# moves to that sink to be legalized beside it (every other cell locked),
# so that the leaf gains a branch of a few um instead of a long one.
proc fix_released_sinks {net released} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [dict exists $released [$inst getName]]
        && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend points [eco12_clock::center $inst]
    }
  }
  return $points
}

set leaf_rows {}
set leaf_flops [dict create]
set late {}
set channel [open $::env(RESULTS_DIR)/6_0_eco12_leaves.tsv]
gets $channel leaf_header
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  lassign $fields leaf buffer source sinks added driven earliest latest expected flops
  if {$leaf eq ""} {
    continue
  }
  lappend leaf_rows $fields
  dict set leaf_flops $leaf [expr {$flops eq "" ? {} : [split $flops ,]}]
  set now [dict get $leaf_arrivals $leaf]
  set rise [expr {$now - $latest}]
  if {$rise > $::env(FIX_LEAF_RISE)} {
    puts [format "eco12_fix: leaf %s at %.3f ns, %.3f ns after its released %.3f ns, its %d new flops placed again" \
            $leaf $now $rise $latest [llength [dict get $leaf_flops $leaf]]]
    lappend late $leaf $source
  }
}
close $channel

set near [expr {$::env(FIX_LEAF_NEAR) * $dbu}]
set leaf_moves [dict create]
foreach {leaf source} $late {
  foreach flop_name [dict get $leaf_flops $leaf] {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL" || [[[$flop findITerm CLK] getNet] getName] ne $leaf} {
      error "eco12_fix: new flop $flop_name is not on leaf $leaf"
    }
    lassign [eco12_clock::center $flop] x y
    set best {}
    foreach row $leaf_rows {
      lassign $row other - other_source
      if {$other_source ne $source} {
        continue
      }
      foreach point [fix_released_sinks [$block findNet $other] $released_cells] {
        lassign $point sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $sx $sy]
        }
      }
    }
    if {$best eq ""} {
      error "eco12_fix: no released sink on the leaves of $source"
    }
    lassign $best distance other sx sy
    if {$other ne $leaf} {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect [$block findNet $other]
      dict set leaf_flops $leaf [lsearch -all -inline -not -exact [dict get $leaf_flops $leaf] $flop_name]
      dict lappend leaf_flops $other $flop_name
      dict set nets $other 1
    }
    dict set nets $leaf 1
    set moved_to ""
    if {$distance > $near} {
      set master [$flop getMaster]
      $flop setLocation [expr {$sx - [$master getWidth] / 2}] [expr {$sy - [$master getHeight] / 2}]
      dict set leaf_moves $flop_name 1
      set moved_to [format ", moved %.1f um to a released sink" [expr {double($distance) / $dbu}]]
    }
    puts [format "eco12_fix: new flop %s from leaf %s to leaf %s, nearest released sink %.1f um%s" \
            $flop_name $leaf $other [expr {double($distance) / $dbu}] $moved_to]
  }
}
puts "eco12_fix: [dict size $leaf_moves] new flops moved beside a released sink of their leaf"

# The leaves as they now stand, for the timing step's table
set channel [open $::env(RESULTS_DIR)/6_0_eco12_fix_leaves.tsv w]
puts $channel $leaf_header
foreach row $leaf_rows {
  set leaf [lindex $row 0]
  set flops [dict get $leaf_flops $leaf]
  puts $channel [join [lreplace [lreplace $row 9 9 [join $flops ,]] 4 4 [llength $flops]] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Reset leaves and port buffers
# ----------------------------------------------------------------------------

# Net at the start of a buffer chain above a net
proc fix_buffer_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {__(clk)?buf_\d+$|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal} \
                                   [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The change's netlist joins the new flops' resets at the root of the
# released reset tree, and in R33's probe the symbol reset's root driver
# u_sym_reset/_7_ drove 1,243 fF at ss. Each new flop takes instead the
# reset net of the nearest released flop whose net leads to the same root
# through buffers alone, as the stage does for the scan enable.
set reset_candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    continue
  }
  set term [$inst findITerm RESET_B]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  lassign [eco12_clock::center $inst] x y
  lappend reset_candidates [list $x $y [$term getNet]]
}
set reset_roots [dict create]
set reset_joined 0
set reset_nets [dict create]
set channel [open $::env(RESULTS_DIR)/new_flops.tsv]
while {[gets $channel line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {$name eq "instance" || $name eq ""} {
    continue
  }
  set flop [$block findInst $name]
  set term [$flop findITerm RESET_B]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set root [fix_buffer_source [$term getNet]]
  lassign [eco12_clock::center $flop] x y
  set ranked [lsort -integer -index 0 [lmap candidate $reset_candidates {
    lassign $candidate cx cy net
    list [expr {abs($cx - $x) + abs($cy - $y)}] $net
  }]]
  foreach entry [lrange $ranked 0 39] {
    set net [lindex $entry 1]
    if {![dict exists $reset_roots $net]} {
      dict set reset_roots $net [fix_buffer_source $net]
    }
    if {[dict get $reset_roots $net] eq $root} {
      if {$net ne [$term getNet]} {
        dict set nets [[$term getNet] getName] 1
        $term disconnect
        $term connect $net
        dict set nets [$net getName] 1
        dict set reset_nets [$net getName] 1
        incr reset_joined
      }
      break
    }
  }
}
close $channel
puts "eco12_fix: $reset_joined new flops take the reset of a released neighbour, on [dict size $reset_nets] leaf nets"

# A new cell on an input port's net, beside the port's buffer, moves to
# the buffer's output (R33's probe: ring_upd met logic with no buffer)
set port_moves 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffer NULL
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $released_cells [$inst getName]] && [[$iterm getMTerm] getName] eq "A"
        && [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      set buffer $inst
    } elseif {![dict exists $released_cells [$inst getName]]} {
      lappend loads $iterm
    }
  }
  if {$buffer eq "NULL" || ![llength $loads]} {
    continue
  }
  set output [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
    incr port_moves
  }
  dict set nets [$net getName] 1
  dict set nets [$output getName] 1
  puts "eco12_fix: [llength $loads] new loads of port [$bterm getName] moved behind [$buffer getName]"
}
puts "eco12_fix: $port_moves new loads moved behind port buffers"

# ----------------------------------------------------------------------------
# Nets shared by released and new cells
# ----------------------------------------------------------------------------

# R37's sign-off read 27 nets over the slew or capacitance limit at ss, all
# of them with new cells on them and none of which the repair below could
# see or reach: it had no wire estimate (EST-0027, so a nor2_8 of the read
# multiplexer drove 486 fF unseen), and it may not buffer a net with
# released loads (RSZ-3006 on ring_rst_n in R34's trials), such as a frame
# register driving 19 new loads (495 fF) or a new gate driving nine
# released clock gate enables (158 fF). With the wire estimated from the
# placement, each net over a limit that has released cells on it is split
# by a new buf_4 beside its driver: a released driver keeps its released
# loads and gives its new loads to the buffer, and a new driver keeps its
# new loads and gives its released loads to the buffer. Every net of a new
# driver with new loads alone then goes to the repair.
estimate_parasitics -placement
set violators $::env(RESULTS_DIR)/6_0_eco12_fix_violators.rpt
sta::redirect_file_begin $violators
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

proc fix_report_nets {block path} {
  set found [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {[regexp {VIOLATED} $line]} {
        close $channel
        error "eco12_fix: line of $path not read: $line"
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
      error "eco12_fix: no instance for pin $pin of $path"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set found [[$iterm getNet] getName] 1
    }
  }
  close $channel
  return $found
}

# The incremental global route starts before the split: it gives no guide
# to a net that was made before it started and whose pins none of its
# later moves or connections touch (R50: eco12_fix_split_0_net, a new
# buf_4 driving nine released clock gate enables, was left without a wire;
# made again after the start, the same net got its guides)
reserved_blockages_lift
global_route -start_incremental

set split_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set split_count 0
foreach name [dict keys [fix_report_nets $block $violators]] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver NULL
  set released_loads {}
  set new_loads {}
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    } elseif {[dict exists $released_cells [$inst getName]]} {
      lappend released_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || $macro} {
    puts "eco12_fix: net $name over a limit has no cell driver or reaches an SRAM, left to the repair"
    continue
  }
  set released_driver [dict exists $released_cells [[$driver getInst] getName]]
  if {$released_driver} {
    set moving $new_loads
  } else {
    set moving $released_loads
  }
  if {![llength $moving]} {
    continue
  }
  set cell [odb::dbInst_create $block $split_buffer eco12_fix_split_$split_count]
  set output [odb::dbNet_create $block eco12_fix_split_${split_count}_net]
  incr split_count
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [eco12_clock::center [$driver getInst]] x y
  $cell setLocation [expr {$x - [$split_buffer getWidth] / 2}] [expr {$y - [$split_buffer getHeight] / 2}]
  $cell setPlacementStatus PLACED
  dict set nets $name 1
  dict set nets [$output getName] 1
  puts "eco12_fix: net $name split by [$cell getName]: [expr {$released_driver ? "released" : "new"}] driver,\
        [llength $moving] [expr {$released_driver ? "new" : "released"}] loads moved to the buffer"
}
puts "eco12_fix: $split_count nets over a limit split between released and new cells"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair of the new cells' nets
# ----------------------------------------------------------------------------

set held_cells {}
set held_nets {}
set repaired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # Only a net whose every load (diodes aside) is on a new cell is
  # repaired, its driver released or new (a frame register drove 453 fF of
  # the copied read multiplexer in R33): on a net that also reaches
  # released loads, repair_design stops at one that it may not buffer
  # (RSZ-3006 on ring_rst_n)
  set new_pin [expr {[llength [$net getBTerms]] == 0}]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set macro 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[dict exists $released_cells [[$iterm getInst] getName]] && [$master getType] ne "CORE_ANTENNACELL"
        && ![$iterm isOutputSignal]} {
      set new_pin 0
    }
    if {[[$iterm getMTerm] getName] in {CLK GCLK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$master isBlock]} {
      set macro 1
    }
  }
  # A net of an SRAM pin keeps the release's buffering, as in the stage
  set clock [expr {$clock || $macro}]
  if {$new_pin && !$clock} {
    incr repaired
    continue
  }
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL"} {
    error "eco12_fix: net [$net getName] not found by the timer"
  }
  lappend held_nets $found
}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    lappend held_cells [sta::find_instance [$inst getName]]
  }
}
puts "eco12_fix: repair on $repaired nets of new cells, [llength $held_nets] nets and [llength $held_cells] released cells held"
set_dont_touch $held_nets
set_dont_touch $held_cells
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $held_cells
unset_dont_touch $held_nets
report_worst_slack -max
report_worst_slack -min

eco12_place::legalize $block $start
lassign [eco12_place::changed $block $start] moved resized removed
foreach name [concat $moved $resized $removed] {
  if {[dict exists $released_cells $name]} {
    error "eco12_fix: the repair edited released cell $name"
  }
}
set edited [concat $moved $resized]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend edited [$inst getName]
  }
}
foreach name $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
puts "eco12_fix: the repair added [expr {[llength $edited] - [llength $moved] - [llength $resized]}] cells,\
      resized [llength $resized] and moved [llength $moved] new cells, removed [llength $removed]"
set start [eco12_place::record $block]

# ----------------------------------------------------------------------------
# Room for the new cells beside the faults
# ----------------------------------------------------------------------------

# Masters that the chip's padding rule pads by one site each side
proc fix_rule_masters {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set masters [dict create]
  foreach {- list} [regexp -all -inline {set_placement_padding -left 1 -right 1 -masters \{([^\}]*)\}} $text] {
    foreach master $list {
      dict set masters $master 1
    }
  }
  if {![dict size $masters]} {
    error "eco12_fix: no padded master read from $path"
  }
  return $masters
}

if {[dict size $movers]} {
  set padded [lmap name [dict keys $movers] {sta::find_instance $name}]
  set_placement_padding -instances $padded -left 2 -right 2
  eco12_place::legalize $block [dict remove $start {*}[dict keys $movers]]
  # An instance's padding overrides its master's: set back to 0, two flops
  # of R37 lost the chip rule's site and the antenna rounds put a diode
  # against each. Each cell takes again the rule's padding of its master.
  set rule_masters [fix_rule_masters $::env(PADDING_TCL)]
  set restored 0
  foreach inst $padded {
    if {[dict exists $rule_masters [get_property [get_lib_cells -of_objects $inst] name]]} {
      set_placement_padding -instances $inst -left 1 -right 1
      incr restored
    } else {
      set_placement_padding -instances $inst -left 0 -right 0
    }
  }
  puts "eco12_fix: [llength $padded] cells given room, $restored of them back to the chip rule's one site"
}
check_placement -verbose

lassign [eco12_place::changed $block $start] moved resized removed
foreach name $moved {
  if {[dict exists $released_cells $name]} {
    error "eco12_fix: released cell $name moved"
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
puts "eco12_fix: [llength $moved] new cells moved, [llength $resized] resized, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set trunks [dict create]
foreach name [dict keys $::clock_trunk::held] {
  dict set trunks $name 1
}
foreach name [dict keys $nets] {
  if {[dict exists $trunks $name]} {
    puts "eco12_fix: trunk $name is held, not routed again"
    dict unset nets $name
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco12_fix: [dict size $nets] nets routed again"

global_route -end_incremental -congestion_iterations 30 -allow_congestion
reserved_blockages_restore
sram_pin_access::swap_to_access
clock_trunk::restore $block
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco12_fix_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/6_0_eco12_fix_routed.odb

# R34's first attempt routed to 0 faults and left 9 nets over an antenna
# rule, so the stage runs its own rounds
set rounds [eco12_antenna_rounds $block nets $::env(REPORTS_DIR)/6_0_eco12_fix_drc.rpt]

set antennas [check_antennas]
puts "eco12_fix: $antennas nets break an antenna rule on the SRAM routing copy"
sram_pin_access::swap_to_kit
set kit_antennas [check_antennas]
sram_pin_access::swap_to_access
puts "eco12_fix: $kit_antennas nets break an antenna rule on the kit's SRAM abstract"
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
    puts "eco12_fix: [$net getName] has no wire"
    incr open
  }
}
set left [llength [read_faults $::env(REPORTS_DIR)/6_0_eco12_fix_drc.rpt]]
puts "eco12_fix: [llength $faults] faults before, $left after, [llength $moved] new cells moved, [dict size $nets] nets routed again,\
      $rounds antenna rounds, $antennas antenna nets, $open without a wire, [expr {([clock seconds] - $started) / 60}] minutes"
if {$open} {
  error "eco12_fix: $open nets without a wire"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
