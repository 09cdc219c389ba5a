# ============================================================================
# clock_tree.tcl    clk_sym tree built from the placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_port   clk_sym
set trunk_master sky130_fd_sc_hd__clkinv_16
set gate_master  sky130_fd_sc_hd__sdlclkp_4
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8

# ORFS sources this file inside a procedure, so the settings that the
# procedures below read are global.
set ::clock_buffer_master sky130_fd_sc_hd__clkbuf_16
set ::clock_leaf_size     20
set ::clock_leaf_span     [expr {150.0 * $dbu}]
set ::clock_branch_size   8
set ::clock_branch_span   [expr {400.0 * $dbu}]
set ::clock_gate_size     2
set ::clock_gate_span     [expr {150.0 * $dbu}]
set ::clock_wire_ff_per_um 0.2

# An SRAM clock pin this far outside the logic band gets buffers of its own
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

proc half_perimeter {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Sinks {x y item} cut into groups of equal count, each cut across the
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

# Load of a tap net in fF: the input pins of its items and a wire estimate
# of 0.7 sqrt(n A), the length of a rectilinear Steiner tree over n points
# spread on an area A
proc tap_load {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins 0.0
  foreach item $items {
    set pins [expr {$pins + [lindex $item 4]}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu))}]
  set tall [expr {max(1.0, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu))}]
  return [expr {$pins + $::clock_wire_ff_per_um * 0.7 * sqrt([llength $items] * $wide * $tall)}]
}

# Items cut into groups of like load, each cut across the longer side of
# the group's bounding box where the loads per group on either side meet
proc split_load {items groups} {
  if {$groups <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set first [expr {$groups / 2}]
  set cut 1
  set best ""
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set left  [expr {[tap_load [lrange $sorted 0 [expr {$index - 1}]]] / $first}]
    set right [expr {[tap_load [lrange $sorted $index end]] / ($groups - $first)}]
    if {$best eq "" || abs($left - $right) < $best} {
      set best [expr {abs($left - $right)}]
      set cut $index
    }
  }
  return [concat [split_load [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_load [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Leaf clusters: halves of equal count until each holds at most
# clock_leaf_size sinks within clock_leaf_span of half perimeter
proc leaf_clusters {sinks} {
  if {[llength $sinks] <= 1 ||
      ([llength $sinks] <= $::clock_leaf_size && [half_perimeter $sinks] <= $::clock_leaf_span)} {
    return [list $sinks]
  }
  set clusters {}
  foreach half [split_sinks $sinks 2] {
    lappend clusters {*}[leaf_clusters $half]
  }
  return $clusters
}

# A leaf buffer at the centroid of each cluster, on input_net
proc clock_leaves {prefix clusters input_net} {
  set index 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set net [clock_buffer ${prefix}_leaf_[incr index] $::clock_buffer_master $x $y $input_net]
    foreach sink $cluster {
      [lindex $sink 2] connect $net
    }
  }
  return $index
}

# Leaf clusters of sinks, gathered into groups of at most clock_branch_size
# clusters within clock_branch_span of half perimeter, each group as
# {x y clusters} with its centroid. Each SRAM clock pin is a cluster of its
# own, so that its leaf stands beside the macro.
proc branch_groups {sinks} {
  set places {}
  set registers {}
  foreach sink $sinks {
    if {[[[[lindex $sink 2] getInst] getMaster] getType] eq "BLOCK"} {
      lappend places [list {*}[centroid [list $sink]] [list $sink]]
    } else {
      lappend registers $sink
    }
  }
  foreach cluster [expr {[llength $registers] ? [leaf_clusters $registers] : {}}] {
    lappend places [list {*}[centroid $cluster] $cluster]
  }
  set groups {}
  foreach group [branch_split $places $::clock_branch_size $::clock_branch_span] {
    lappend groups [list {*}[centroid $group] [lmap place $group {lindex $place 2}]]
  }
  return $groups
}

proc branch_split {places size span} {
  if {[llength $places] <= 1 || ([llength $places] <= $size && [half_perimeter $places] <= $span)} {
    return [list $places]
  }
  set groups {}
  foreach half [split_sinks $places 2] {
    lappend groups {*}[branch_split $half $size $span]
  }
  return $groups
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
# core. SRAM clock pins far outside it get buffers of their own.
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
puts [format "clock_tree: %d SRAMs, logic band %.1f to %.1f um" [llength $srams] \
        [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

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
# Branch level
# ----------------------------------------------------------------------------

# Every cell that a tap drives is an item {x y kind payload}: a branch
# buffer over free leaves, a gate over leaves of its own registers, or the
# band-edge buffer of an SRAM pin beyond the band. The trunk is then cut
# from the items, so every tap drives a like number of them.
set items {}
foreach group [branch_groups [concat $registers $sram_near]] {
  lassign $group x y clusters
  lappend items [list $x $y branch $clusters]
}

foreach pin $sram_far {
  lassign $pin x y iterm
  set edge [expr {$y > $band_top ? $band_top : $band_bottom}]
  lappend items [list $x $edge sram $iterm]
}

# The registers of a gate are cut into leaf clusters by location, and the
# clusters into groups of at most clock_gate_size leaves within
# clock_gate_span. Each group gets a gate of its own at its centroid, so
# the gate stands in place of a branch buffer. The first group keeps the
# original gate and the others take copies with the same enable and scan
# inputs. The read-data registers of an echo table lie scattered over up
# to 2 mm, which a single gate cannot reach without a long wire on a weak
# driver.
set gated_nets 0
foreach sink $gates {
  set gate [[lindex $sink 2] getInst]
  set below {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend below [sink_of $load]
      $load disconnect
    }
  }
  set places [lmap cluster [leaf_clusters $below] {list {*}[centroid $cluster] $cluster}]
  incr gated_nets
  set index 0
  foreach group [branch_split $places $::clock_gate_size $::clock_gate_span] {
    lassign [centroid $group] x y
    lappend items [list $x $y gate [list $gate $gated_nets [incr index] [lmap place $group {lindex $place 2}]]]
  }
}

# ----------------------------------------------------------------------------
# SRAM drivers
# ----------------------------------------------------------------------------

# The band-edge net of each SRAM pin beyond the band takes the length that
# the global route gave it, from flow/sram_clock_routes.tsv (written by
# scripts/sram_clock_routes.tcl). The router takes the north nets over the
# macro ends (1.3 to 1.7 mm against 0.5 mm in the south), which nothing in
# the floorplan shows, and a tree built before any route can't measure it.
# A net longer than sram_long_um gets a clkinv_16 pair, whose delay grows
# less with the load.
set sram_long_um 1000.0
set sram_routes [dict create]
set stream [open $::env(PMA_RX_ROOT)/flow/sram_clock_routes.tsv]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] pin length_um
  dict set sram_routes $pin $length_um
}
close $stream

set sram_masters {}
foreach pin $sram_far {
  set iterm [lindex $pin 2]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $sram_routes $name]} {
    error "clock_tree: no route length for $name in sram_clock_routes.tsv"
  }
  set length_um [dict get $sram_routes $name]
  set master [expr {$length_um > $sram_long_um ? $trunk_master : $::clock_buffer_master}]
  dict set sram_masters [$iterm getName] $master
  puts [format "clock_tree: %s band-edge net %.1f um, %s pair" $name $length_um $master]
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------

# Root beside the port, driving the spines along the band with no centre
# stage, which cost 0.67 ns on the global route. The spines are clkbuf_16
# so that every path still passes an even number of inverters, and they
# load the root net with 7.5 fF each in place of 38 fF. The root net keeps
# the default rule, because the trunk pass copies its wire into the block
# and the copy can't carry a non-default rule.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {max([$pin_box xMax], [$core xMin])}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_net [clock_buffer ${clock_port}_root $trunk_master $root_x $root_y $port_net]

# Taps by like loads, and spines over four neighbouring taps each. Equal
# counts left R24's and this tree's taps 0.19 ns apart at ss on the global
# route, the heavier tap nets the later.
proc input_ff {master pin} {
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  return [expr {[get_property $lib_pin capacitance] * 1e3}]
}

set item_ff [dict create \
  branch [input_ff $::clock_buffer_master A] \
  gate   [input_ff $gate_master CLK] \
  $trunk_master [input_ff $trunk_master A] \
  $::clock_buffer_master [input_ff $::clock_buffer_master A]]
set items [lmap item $items {
  lassign $item x y kind payload
  if {$kind eq "sram"} {
    list $x $y $kind $payload [dict get $item_ff [dict get $sram_masters [$payload getName]]]
  } else {
    list $x $y $kind $payload [dict get $item_ff $kind]
  }
}]

set spine_count 4
set taps_per_spine 4
set parts [split_load $items [expr {$spine_count * $taps_per_spine}]]
set loads [lmap part $parts {tap_load $part}]
set spines 0
set taps {}
for {set first 0} {$first < [llength $parts]} {incr first $taps_per_spine} {
  set group [lrange $parts $first [expr {$first + $taps_per_spine - 1}]]
  lassign [centroid [concat {*}$group]] x y
  set net [clock_buffer ${clock_port}_spine_[incr spines] $::clock_buffer_master $x $y $root_net]
  foreach part $group {
    lassign [centroid $part] x y
    set name ${clock_port}_tap_[expr {[llength $taps] + 1}]
    lappend taps [list $name [clock_buffer $name $trunk_master $x $y $net] $part]
  }
}

# ----------------------------------------------------------------------------
# Branches, gates and leaves
# ----------------------------------------------------------------------------

set strong [[ord::get_db] findMaster $gate_master]
set branches 0
set leaves 0
set sram_buffers 0
set gate_groups 0
set gate_copies 0
set gated_leaves 0
foreach tap $taps {
  lassign $tap tap_name tap_net part
  set index 0
  foreach item $part {
    lassign $item x y kind payload
    switch $kind {
      branch {
        set name ${tap_name}_branch_[incr index]
        set net [clock_buffer $name $::clock_buffer_master $x $y $tap_net]
        incr leaves [clock_leaves $name $payload $net]
        incr branches
      }
      sram {
        # Leaf beside the macro in the channel, so that the long wire from
        # the band edge is a trunk net on met3 and met4
        set box [[$payload getInst] getBBox]
        lassign [sink_of $payload] pin_x pin_y
        set master [dict get $sram_masters [$payload getName]]
        set width [[[ord::get_db] findMaster $master] getWidth]
        set name ${clock_port}_sram_[incr sram_buffers]
        set net [clock_buffer ${name}_branch $master $x $y $tap_net]
        set beside [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? [$box xMax] + $dbu : [$box xMin] - $width - $dbu}]
        $payload connect [clock_buffer ${name}_leaf $master $beside $pin_y $net]
      }
      gate {
        lassign $payload gate number group clusters
        set name ${clock_port}_gated_${number}_branch_$group
        if {$group == 1} {
          set cell $gate
          $cell swapMaster $strong
          set net [[$gate findITerm GCLK] getNet]
        } else {
          set cell [odb::dbInst_create $block $strong "[$gate getName]_$group"]
          foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
              [$cell findITerm $pin] connect [$iterm getNet]
            }
          }
          set net [odb::dbNet_create $block ${name}_net]
          $net setSigType CLOCK
          [$cell findITerm GCLK] connect $net
          incr gate_copies
        }
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm CLK] connect $tap_net
        incr gated_leaves [clock_leaves $name $clusters $net]
        incr gate_groups
      }
    }
  }
}

puts [format "clock_tree: tap loads %.0f to %.0f fF (estimate)" [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
puts "clock_tree: $spines spines, [llength $taps] taps, $branches branch and $leaves leaf buffers,\
      $sram_buffers SRAM pins with two buffers"
puts "clock_tree: [llength $gates] gates in $gate_groups groups ($gate_copies copies),\
      $gated_leaves leaf buffers below gates"
