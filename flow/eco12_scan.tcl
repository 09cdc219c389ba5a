# ============================================================================
# eco12_scan.tcl    New flops stitched into the released scan chains
# ============================================================================

namespace eval eco12_scan {
  variable lockup_cell sky130_fd_sc_hd__dlxtn_1
  # Cost of a flop placed in a chain with no flop of its own clock, which
  # takes two lockup latches, um of wire. It lies above most distances in
  # the logic band, so that a flop goes to a chain of its own clock
  # wherever one has room.
  variable crossing 1000.0
  variable chains {}
  variable clock [dict create]
  variable cell  [dict create]
  variable lockups 0
  variable centers [dict create]
}

proc eco12_scan::read_order {path} {
  variable chains
  variable clock
  variable cell
  set rows [dict create]
  set channel [open $path]
  gets $channel header
  if {[lrange [split $header \t] 0 3] ne {chain position instance clock}} {
    error "eco12_scan: $path is not a chain order"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name root master
    dict set rows $chain $position $name
    dict set clock $name $root
    dict set cell $name $master
  }
  close $channel
  set chains {}
  foreach chain [lsort -integer [dict keys $rows]] {
    set names {}
    foreach position [lsort -integer [dict keys [dict get $rows $chain]]] {
      lappend names [dict get $rows $chain $position]
    }
    lappend chains $names
  }
}

proc eco12_scan::write_order {path} {
  variable chains
  variable clock
  variable cell
  set channel [open $path w]
  puts $channel [join {chain position instance clock cell} \t]
  set index 0
  foreach names $chains {
    set position 0
    foreach name $names {
      puts $channel [join [list $index [incr position] $name [dict get $clock $name] [dict get $cell $name]] \t]
    }
    incr index
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Chain connections
# ----------------------------------------------------------------------------

proc eco12_scan::is_latch {name} {
  variable cell
  variable lockup_cell
  return [expr {[dict get $cell $name] eq $lockup_cell}]
}

proc eco12_scan::scan_input {inst} {
  set pin [$inst findITerm SCD]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

# What drives a pin through buffers and delay cells, by name: a port, a
# cell's output pin, or nothing
proc eco12_scan::source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return nothing
}

# Every link of every chain as the order file gives it, from scan_in
# through each cell's scan input to scan_out
proc eco12_scan::verify {block} {
  variable chains
  set faults 0
  set index 0
  foreach names $chains {
    set expected "scan_in\[$index\]"
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "eco12_scan: chain $index: $name is not in the design"
        incr faults
        set expected ""
        continue
      }
      set found [source_of [scan_input $inst]]
      if {$expected ne "" && $found ne $expected} {
        puts "eco12_scan: chain $index: $name reads $found, not $expected"
        incr faults
      }
      set expected $name/Q
    }
    # scan_out, behind its port buffer
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set found "nothing"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        set found "[$driver getName]/[[$other getMTerm] getName]"
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$driver getMaster] getName]]} {
          set found [source_of [$driver findITerm A]]
        }
      }
    }
    if {$found ne $expected} {
      puts "eco12_scan: chain $index: scan_out\[$index\] reads $found, not $expected"
      incr faults
    }
    incr index
  }
  if {$faults} {
    error "eco12_scan: $faults links of the released chains are not in the design"
  }
  puts "eco12_scan: [llength $chains] released chains found as ordered"
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

proc eco12_scan::center {block name} {
  variable centers
  if {![dict exists $centers $name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set centers $name [list $x $y]
  }
  return [dict get $centers $name]
}

proc eco12_scan::first_stage {name} {
  return [regexp {/stage1(\$|$)} $name]
}

# Cheapest slot of a chain for a flop of the clock at x y, as cost, index
# of the cell that it goes before, and whether it crosses clocks. A slot
# of the flop's own clock goes before a flop of that clock. A crossing
# slot lies between two flops of one other clock. No flop goes ahead of a
# chain's first cell, on the long link from scan_in, where the new flops
# would gather away from every chain flop.
proc eco12_scan::best_slot {block chain root x y} {
  variable chains
  variable clock
  variable crossing
  set names [lindex $chains $chain]
  set dbu [$block getDbUnitsPerMicron]
  set previous "scan_in\[$chain\]"
  lassign [center $block $previous] px py
  set same {}
  set cross {}
  set index 0
  foreach name $names {
    lassign [center $block $name] bx by
    if {![is_latch $name]} {
      set added [expr {double(abs($px - $x) + abs($py - $y) + abs($bx - $x) + abs($by - $y)
                              - abs($px - $bx) - abs($py - $by)) / $dbu}]
      set paired [expr {$index > 0 && [first_stage $previous]}]
      if {[dict get $clock $name] eq $root} {
        if {$index > 0 && !$paired && ($same eq "" || $added < [lindex $same 0])} {
          set same [list $added $index 0]
        }
      } elseif {$index > 0 && !$paired && ![is_latch $previous]
                && [dict get $clock $previous] eq [dict get $clock $name]} {
        set added [expr {$added + $crossing}]
        if {$cross eq "" || $added < [lindex $cross 0]} {
          set cross [list $added $index 1]
        }
      }
    }
    set previous $name
    set px $bx
    set py $by
    incr index
  }
  return [expr {$same ne "" ? $same : $cross}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc eco12_scan::output_net {block inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

proc eco12_scan::next_lockup {block chain} {
  set index 0
  while {[$block findInst "scan_lockup_${chain}_$index"] ne "NULL"} {
    incr index
  }
  return "scan_lockup_${chain}_$index"
}

proc eco12_scan::add_lockup {block chain data gate at} {
  variable lockup_cell
  variable lockups
  set name  [next_lockup $block $chain]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $gate
  [$latch findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
  $latch setLocation {*}$at
  $latch setPlacementStatus PLACED
  incr lockups
  return $latch
}

# Puts the flop before the chain's cell at index, with lockup latches on
# both sides where it crosses into another clock
proc eco12_scan::insert {block chain index name root crosses} {
  variable chains
  variable clock
  variable cell
  variable lockup_cell
  set names  [lindex $chains $chain]
  set flop   [$block findInst $name]
  set after  [$block findInst [lindex $names $index]]
  set input  [scan_input $after]
  set data   [$input getNet]
  set output [output_net $block $flop]

  set enable [$flop findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect [[$after findITerm SCE] getNet]
  }

  if {!$crosses} {
    [$flop findITerm SCD] connect $data
    $input disconnect
    $input connect $output
    set added [list $name]
  } else {
    set before [$block findInst [lindex $names [expr {$index - 1}]]]
    set box    [$before getBBox]
    set entry  [add_lockup $block $chain $data [[$before findITerm CLK] getNet] [list [$box xMin] [$box yMin]]]
    set box    [$flop getBBox]
    set leave  [add_lockup $block $chain $output [[$flop findITerm CLK] getNet] [list [$box xMin] [$box yMin]]]
    [$flop findITerm SCD] connect [[$entry findITerm Q] getNet]
    $input disconnect
    $input connect [[$leave findITerm Q] getNet]
    dict set clock [$entry getName] [dict get $clock [$before getName]]
    dict set clock [$leave getName] $root
    dict set cell [$entry getName] $lockup_cell
    dict set cell [$leave getName] $lockup_cell
    set added [list [$entry getName] $name [$leave getName]]
  }
  dict set clock $name $root
  dict set cell $name [[$flop getMaster] getName]
  lset chains $chain [linsert $names $index {*}$added]
}

proc eco12_scan::flop_count {names} {
  set count 0
  foreach name $names {
    if {![is_latch $name]} {
      incr count
    }
  }
  return $count
}

proc eco12_scan::distance {block first second} {
  lassign [center $block $first] x0 y0
  lassign [center $block $second] x1 y1
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / [$block getDbUnitsPerMicron]}]
}

# Each chain takes a share of the new flops, so that every chain ends at
# the same length or one more. The flops of the clock that the fewest
# chains hold choose first, then the flop that would lose most by not
# getting its cheapest chain. A flop costs less in a chain
# that already takes a new flop of its clock, beside which it can go, so
# that the flops of a clock that a chain lacks share one pair of lockup
# latches. Within a chain the flops then go in one at a time, each time
# the flop whose slot adds the least wire.
proc eco12_scan::stitch {block flops} {
  variable chains
  set count [llength $chains]
  set total [llength $flops]
  set lengths {}
  foreach names $chains {
    lappend lengths [flop_count $names]
    incr total [flop_count $names]
  }
  set base   [expr {$total / $count}]
  set extras [expr {$total % $count}]

  variable clock
  set holders [dict create]
  foreach names $chains {
    foreach root [lsort -unique [lmap name $names {dict get $clock $name}]] {
      dict incr holders $root
    }
  }

  set roots [dict create]
  set costs [dict create]
  foreach entry $flops {
    lassign $entry name root
    dict set roots $name $root
    lassign [center $block $name] x y
    for {set chain 0} {$chain < $count} {incr chain} {
      dict set costs $name $chain [lindex [best_slot $block $chain $root $x $y] 0]
    }
  }

  set share [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set share $chain {}
  }
  set waiting [dict keys $roots]
  while {[llength $waiting]} {
    set pick {}
    foreach name $waiting {
      set options {}
      dict for {chain members} $share {
        set length [expr {[lindex $lengths $chain] + [llength $members]}]
        if {$length > $base || ($length == $base && $extras == 0)} {
          continue
        }
        set cost [dict get $costs $name $chain]
        foreach member $members {
          if {[dict get $roots $member] eq [dict get $roots $name]} {
            set cost [expr {min($cost, 2 * [distance $block $name $member])}]
          }
        }
        lappend options [list $cost $chain]
      }
      set options [lsort -real -index 0 $options]
      set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1e9}]
      set rank [expr {[dict exists $holders [dict get $roots $name]] ? [dict get $holders [dict get $roots $name]] : 0}]
      if {$pick eq "" || $rank < [lindex $pick 0] || ($rank == [lindex $pick 0] && $regret > [lindex $pick 1])} {
        set pick [list $rank $regret $name [lindex $options 0 1]]
      }
    }
    lassign $pick rank regret name chain
    if {[lindex $lengths $chain] + [llength [dict get $share $chain]] == $base} {
      incr extras -1
    }
    dict lappend share $chain $name
    set waiting [lsearch -all -inline -exact -not $waiting $name]
  }

  dict for {chain names} $share {
    while {[llength $names]} {
      set best {}
      foreach name $names {
        lassign [center $block $name] x y
        set slot [best_slot $block $chain [dict get $roots $name] $x $y]
        if {$best eq "" || [lindex $slot 0] < [lindex $best 0]} {
          set best [list {*}$slot $name]
        }
      }
      lassign $best cost index crosses name
      insert $block $chain $index $name [dict get $roots $name] $crosses
      set names [lsearch -all -inline -exact -not $names $name]
    }
  }
}

proc eco12_scan::summary {} {
  variable chains
  variable lockups
  set lengths {}
  set latches 0
  foreach names $chains {
    lappend lengths [flop_count $names]
    incr latches [expr {[llength $names] - [flop_count $names]}]
  }
  puts "eco12_scan: [llength $chains] chains of [join $lengths { }] flops, $latches lockup latches ($lockups new)"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco12_scan: chain lengths differ by more than one flop"
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Net at the start of a buffer chain above a net
proc eco12_scan::buffer_source {net} {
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

# The change's netlist joins each new flop's scan enable at the root of
# the released scan-enable tree (net83), whose 145 new loads then spread
# over the block; R32's congested gcells held net83 in 33. Each new flop
# takes instead the scan-enable net of the nearest released scan flop whose
# net leads to the same root through buffers alone, so that the signal is
# the same, and the repair sizes the leaf nets it joins.
proc eco12_scan::join_enable {block flops recorded} {
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $recorded [$inst getName]] || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend candidates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
  set joined 0
  set distances {}
  set nets [dict create]
  set roots [dict create]
  foreach name $flops {
    set inst [$block findInst $name]
    set term [$inst findITerm SCE]
    set root [$term getNet]
    if {$root eq "NULL"} {
      error "eco12_scan: new flop $name has no scan enable"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate cx cy net
      list [expr {abs($cx - $x) + abs($cy - $y)}] $net
    }]]
    set found {}
    foreach entry [lrange $ranked 0 19] {
      lassign $entry distance net
      if {![dict exists $roots $net]} {
        dict set roots $net [buffer_source $net]
      }
      if {[dict get $roots $net] eq [buffer_source $root]} {
        set found $entry
        break
      }
    }
    if {$found eq {}} {
      puts "eco12_scan: $name keeps its scan enable [$root getName]: no near released flop shares its root"
      continue
    }
    lassign $found distance net
    if {$net ne $root} {
      $term disconnect
      $term connect $net
      incr joined
      lappend distances [expr {$distance / double($dbu)}]
      dict set nets [$net getName] 1
    }
  }
  set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
  puts [format "eco12_scan: %d of %d new flops take the scan enable of a released neighbour, on %d leaf nets, %.1f um away on average" \
          $joined [llength $flops] [dict size $nets] $mean]
  return $joined
}
