# ============================================================================
# clock_tree.tcl    clk_sym tree built from the floorplan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_port   clk_sym
set trunk_master sky130_fd_sc_hd__clkinv_16
set gate_master  sky130_fd_sc_hd__sdlclkp_4
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8

# ORFS sources this file inside a procedure, so the settings that the
# procedures below read are global.
set ::clock_leaf_master sky130_fd_sc_hd__clkbuf_16
set ::clock_leaf_size   32
set ::clock_leaf_reach  [expr {600.0 * $dbu}]

# An SRAM clock pin this far outside the logic band gets a buffer of its own
set sram_reach_um 100.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# New buffer or inverter at x y (dbu) on input_net, returning its output net.
# The net takes the cell's name with _net added, since a Verilog netlist
# cannot hold a net and an instance of one name.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Sinks {x y iterm} cut into groups of equal count, each cut across the
# longer side of the group's bounding box at the share of the count
proc split_sinks {sinks groups} {
  if {$groups <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_sinks [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Leaf buffers of at most leaf_size sinks on input_net, each at the centroid
# of its sinks. Leaves placed at a given point (beside a clock gate) also get
# a group for each leaf_reach of the sinks' half perimeter.
proc clock_leaves {prefix sinks input_net {at {}}} {
  set count [expr {int(ceil([llength $sinks] / double($::clock_leaf_size)))}]
  if {[llength $at]} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max($count, int(ceil($span / $::clock_leaf_reach)))}]
  }
  set index 0
  foreach group [split_sinks $sinks $count] {
    lassign [expr {[llength $at] ? $at : [centroid $group]}] x y
    set net [clock_buffer ${prefix}_[incr index] $::clock_leaf_master $x $y $input_net]
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
  }
  return $index
}

proc nearest {x y places} {
  set best ""
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

proc sink_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The logic band lies between the south and north SRAM rows and spans the
# core, so the tree is centred on it.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_y [expr {($band_bottom + $band_top) / 2}]
puts [format "clock_tree: %d SRAMs, logic band %.1f to %.1f um, centre %.1f %.1f um" [llength $srams] \
        [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
        [expr {$band_x / double($dbu)}] [expr {$band_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm $clock_port] getNet]
set registers {}
set gates {}
set sram_near {}
set sram_far {}
set sram_reach [expr {round($sram_reach_um * $dbu)}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set sink [sink_of $iterm]
  set y [lindex $sink 1]
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {$y > $band_top + $sram_reach || $y < $band_bottom - $sram_reach} {
      lappend sram_far $sink
    } else {
      lappend sram_near $sink
    }
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $sink
  } else {
    lappend registers $sink
  }
  $iterm disconnect
}
puts "clock_tree: [llength $registers] registers, [llength $gates] gates,\
      [llength $sram_near] SRAM pins at the band, [llength $sram_far] beyond it"

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------

# Root beside the port
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {max([$pin_box xMax], [$core xMin])}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_net [clock_buffer ${clock_port}_root $trunk_master $root_x $root_y $port_net]

# Centre of the band
set centre_net [clock_buffer ${clock_port}_centre $trunk_master $band_x $band_y $root_net]

# Spine and taps by equal shares of the free sinks
set free [concat $registers $sram_near]
set spines 0
set taps {}
foreach group [split_sinks $free 4] {
  lassign [centroid $group] x y
  set net [clock_buffer ${clock_port}_spine_[incr spines] $trunk_master $x $y $centre_net]
  foreach part [split_sinks $group 4] {
    lassign [centroid $part] x y
    lappend taps [list $x $y [clock_buffer ${clock_port}_tap_[expr {[llength $taps] + 1}] $trunk_master $x $y $net] $part]
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

set leaves 0
foreach tap $taps {
  lassign $tap x y net part
  incr leaves [clock_leaves [[[$net getFirstOutput] getInst] getName]_leaf $part $net]
}

# SRAM pins beyond the band, each on a buffer at the band edge below it
set sram_buffers 0
foreach pin $sram_far {
  lassign $pin x y iterm
  set edge [expr {$y > $band_top ? $band_top : $band_bottom}]
  set tap [nearest $x $edge $taps]
  $iterm connect [clock_buffer ${clock_port}_sram_[incr sram_buffers] $::clock_leaf_master $x $edge [lindex $tap 2]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate moves to the middle of its registers. Its leaf buffers stand
# beside it, because the gate is weak (about 4 ns/pF at ss) and a leaf is
# not, so the long wire to registers placed far away hangs on a leaf.
set gated_leaves 0
set gated_nets 0
set strong [[ord::get_db] findMaster $gate_master]
set moved_gates {}
foreach sink $gates {
  set iterm [lindex $sink 2]
  set gate [$iterm getInst]
  $gate swapMaster $strong
  set gated [[$gate findITerm GCLK] getNet]
  set below {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend below [sink_of $load]
      $load disconnect
    }
  }
  lassign [centroid $below] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  incr gated_leaves [clock_leaves ${clock_port}_gated_[incr gated_nets] $below $gated [list $x $y]]
  lappend moved_gates [list $x $y $iterm]
}

# A gate and the leaf buffers below it take as long as two trunk stages, so
# the gates have a root of their own beside the port and four spines that
# drive them directly. Both are inverters, as on the register trunk.
set gate_root [clock_buffer ${clock_port}_gate_root $trunk_master $root_x $root_y $port_net]
set gate_spines 0
foreach group [split_sinks $moved_gates 4] {
  lassign [centroid $group] x y
  set net [clock_buffer ${clock_port}_gate_spine_[incr gate_spines] $trunk_master $x $y $gate_root]
  foreach sink $group {
    [lindex $sink 2] connect $net
  }
}

puts "clock_tree: $spines spine buffers, [llength $taps] taps, $leaves leaf buffers,\
      $sram_buffers SRAM buffers, $gate_spines gate spines, $gated_leaves leaf buffers below gates"
