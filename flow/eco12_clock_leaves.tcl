# ============================================================================
# eco12_clock_leaves.tcl    New flops hung on leaves of the held tree
# ============================================================================

# The clock tree is held, so a new flop takes a leaf net of its own clock
# source from the tree as released. The leaf is chosen on the arrivals that
# the released extraction gives at the slow corner, before any edit.

namespace eval eco12_clock {
  variable sram sky130_sram_1kbyte_1rw1r_32x256_8
  # Arrival added to every sink of a leaf by one more flop, ns at ss
  variable load_step 0.005
  # and by each um of a new flop's distance outside the leaf's span: in a
  # trial of this stage outside make, with flops 50 to 100 um outside their
  # leaves, two or three new flops added 0.08 to 0.42 ns to each leaf of
  # the status load gate
  variable wire_step 0.001
  # Distance kept from the released earliest and latest arrival, ns
  variable margin 0.10
  # Caps at ss, and the room a leaf must leave below them, ns
  variable insertion_cap 3.5
  variable skew_cap 0.6
  variable guard 0.010
  # Sinks a leaf buffer may drive, and new flops a leaf may take
  variable leaf_limit 20
  variable new_limit 3
  # Span of a leaf's cells that a flop may stand outside, um
  variable reach 5.0
  # Distance outside its leaf's span within which a leaf is taken first,
  # and that no legalized new flop may pass, um
  variable span_limit 20.0
  variable far_limit 100.0
  # Cost of one more new flop on a leaf, of a leaf near either end of the
  # spread, and of each ns beyond the margin, um of distance
  variable crowding 30.0
  variable edge 200.0
  variable lateness 2000.0
  variable leaves [dict create]
  variable spread [dict create]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc eco12_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nearest clock gate above the net, or the clock port, and the port
proc eco12_clock::trace {net} {
  set source {}
  while {[llength [$net getBTerms]] == 0} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      error "eco12_clock: clock net [$net getName] has no driver"
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match *dlclkp* $master]} {
      if {$source eq ""} {
        set source [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "eco12_clock: clock net [$net getName] is driven by $master"
    }
  }
  set root [[lindex [$net getBTerms] 0] getName]
  if {$source eq ""} {
    set source $root
  }
  return [list $source $root]
}

# A gate's copies carry its name with a number appended, and belong to the
# same source
proc eco12_clock::same_source {gate source} {
  set copy [string range $gate [string length $source]+1 end]
  return [expr {$gate eq $source || ([string first ${source}_ $gate] == 0 && [string is digit -strict $copy])}]
}

# Latest rising arrival at a pin at the corner, less its clock edge
proc eco12_clock::latest {pin corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> tag_corner clock mark]} {
      continue
    }
    if {$tag_corner ne $corner} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    return ""
  }
  return [sta::time_sta_ui $found]
}

proc eco12_clock::sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco12_clock::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Released arrivals
# ----------------------------------------------------------------------------

# Every leaf net (one that reaches a flop's clock pin) with its buffer,
# source, root, sinks, span and arrivals, and the earliest and latest
# arrival of each root over its flops and SRAM clock pins
proc eco12_clock::measure {block corner} {
  variable sram
  variable leaves
  variable spread
  set leaves [dict create]
  set spread [dict create]
  sta::worst_slack_cmd max

  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend nets [$net getName] $inst
    }
  }

  dict for {name flops} $nets {
    set net    [$block findNet $name]
    set buffer [driver $net]
    lassign [trace $net] source root
    set arrivals {}
    set xs {}
    set ys {}
    foreach inst [concat [list [$buffer getInst]] $flops] {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    foreach inst $flops {
      set time [latest [sta_pin [$inst findITerm CLK]] $corner]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set sinks [llength [$net getITerms]]
    dict set leaves $name [dict create buffer [[$buffer getInst] getName] source $source root $root \
      sinks [expr {$sinks - 1}] flops $flops \
      driven [latest [sta_pin $buffer] $corner] \
      earliest [lindex $arrivals 0] latest [lindex $arrivals end] \
      span [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] added {} outside 0.0]
    widen $root [lindex $arrivals 0] [lindex $arrivals end]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
      continue
    }
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      set time [latest [sta_pin $iterm] $corner]
      if {$time ne ""} {
        widen [lindex [trace [$iterm getNet]] 1] $time $time
      }
    }
  }

  dict for {root range} $spread {
    lassign $range earliest latest
    puts [format "eco12_clock: %s released at %s, %.3f to %.3f ns, skew %.3f ns, %d leaf nets" $root $corner \
            $earliest $latest [expr {$latest - $earliest}] \
            [llength [dict keys [dict filter $leaves script {name leaf} {expr {[dict get $leaf root] eq $root}}]]]]
  }
}

proc eco12_clock::widen {root earliest latest} {
  variable spread
  if {[dict exists $spread $root]} {
    lassign [dict get $spread $root] low high
    set earliest [expr {min($low, $earliest)}]
    set latest   [expr {max($high, $latest)}]
  }
  dict set spread $root [list $earliest $latest]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Cost of a leaf for a flop at x y, or "" where the leaf can't take it: the
# distance to the leaf's nearest cell, with penalties outside the leaf's
# span, near either end of the released spread, and for each new flop that
# the leaf already takes, and by the expected lateness beyond the margin.
# A leaf can't take a flop that would bring it within the guard of either
# cap. The leaves behind the status load gate hold clk_ring's latest
# arrivals, so its new flops can only widen that spread, within the caps.
proc eco12_clock::outside {leaf x y dbu} {
  lassign [dict get $leaf span] x0 y0 x1 y1
  return [expr {(max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)) / double($dbu)}]
}

# Latest arrival expected on a leaf with count new flops standing, in all,
# outside um outside its span
proc eco12_clock::expected {leaf count outside} {
  variable load_step
  variable wire_step
  return [expr {[dict get $leaf latest] + $load_step * $count + $wire_step * $outside}]
}

proc eco12_clock::cost {leaf x y dbu limit} {
  variable load_step
  variable margin
  variable insertion_cap
  variable skew_cap
  variable guard
  variable leaf_limit
  variable new_limit
  variable reach
  variable crowding
  variable edge
  variable lateness
  variable spread
  set count [expr {[llength [dict get $leaf added]] + 1}]
  if {[dict get $leaf sinks] + $count > $leaf_limit || $count > $new_limit} {
    return ""
  }
  lassign [dict get $spread [dict get $leaf root]] earliest latest
  set outside [outside $leaf $x $y $dbu]
  if {$limit ne "" && $outside > $limit} {
    return ""
  }
  set late [expected $leaf $count [expr {[dict get $leaf outside] + $outside}]]
  if {$late > min($insertion_cap, $earliest + $skew_cap) - $guard} {
    return ""
  }
  set nearest {}
  foreach inst [concat [list [[ord::get_db_block] findInst [dict get $leaf buffer]]] [dict get $leaf flops]] {
    lassign [center $inst] cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set cost [expr {$nearest + $crowding * ($count - 1)}]
  if {$outside > $reach} {
    set cost [expr {$cost + 4 * $outside}]
  }
  if {$late > $latest - $margin || [dict get $leaf earliest] < $earliest + $margin} {
    set cost [expr {$cost + $edge}]
  }
  set over [expr {$late - ($latest - $margin)}]
  if {$over > 0} {
    set cost [expr {$cost + $lateness * $over}]
  }
  return $cost
}

# Leaf chosen for each new flop, as a list of flop and leaf net. The flops
# with the fewest leaves around them choose first.
proc eco12_clock::plan {block flops} {
  variable leaves
  variable span_limit
  set dbu [$block getDbUnitsPerMicron]
  set keyed {}
  foreach entry $flops {
    lassign $entry name root source
    lassign [center [$block findInst $name]] x y
    set around 0
    dict for {net leaf} $leaves {
      if {[dict get $leaf root] ne $root || ![same_source [dict get $leaf source] $source]} {
        continue
      }
      lassign [dict get $leaf span] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr around
      }
    }
    lappend keyed [list $around $entry]
  }

  set chosen {}
  foreach item [lsort -integer -index 0 $keyed] {
    lassign [lindex $item 1] name root source
    lassign [center [$block findInst $name]] x y
    # A leaf whose span the flop stands within the limit of is taken
    # first; only where none can take it does a farther leaf serve, and
    # the flop then moves to that leaf (gather)
    set best {}
    foreach limit [list $span_limit ""] {
      dict for {net leaf} $leaves {
        if {[dict get $leaf root] ne $root || ![same_source [dict get $leaf source] $source]} {
          continue
        }
        set cost [cost $leaf $x $y $dbu $limit]
        if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $net]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "eco12_clock: no leaf of $source can take $name"
    }
    set net [lindex $best 1]
    dict set leaves $net added [concat [dict get $leaves $net added] [list $name]]
    dict set leaves $net outside [expr {[dict get $leaves $net outside] + [outside [dict get $leaves $net] $x $y $dbu]}]
    lappend chosen [list $name $net]
  }
  return $chosen
}

# Each leaf that takes a flop, with its released arrivals and the latest
# arrival that the added load gives it
proc eco12_clock::report {path} {
  variable leaves
  variable load_step
  variable spread
  set channel [open $path w]
  puts $channel [join {leaf buffer source sinks added driven earliest latest expected flops} \t]
  puts [format "%-44s %5s %5s %8s %8s %8s %8s" leaf sinks added driven earliest latest expected]
  dict for {net leaf} $leaves {
    set added [dict get $leaf added]
    if {![llength $added]} {
      continue
    }
    set expected [expected $leaf [llength $added] [dict get $leaf outside]]
    puts [format "%-44s %5d %5d %8.3f %8.3f %8.3f %8.3f" $net [dict get $leaf sinks] [llength $added] \
            [dict get $leaf driven] [dict get $leaf earliest] [dict get $leaf latest] $expected]
    puts $channel [join [list $net [dict get $leaf buffer] [dict get $leaf source] [dict get $leaf sinks] \
                           [llength $added] [dict get $leaf driven] [dict get $leaf earliest] \
                           [dict get $leaf latest] [format %.3f $expected] [join $added ,]] \t]
  }
  close $channel
}

proc eco12_clock::attach {block chosen} {
  foreach entry $chosen {
    lassign $entry name net
    [[$block findInst $name] findITerm CLK] connect [$block findNet $net]
  }
  puts "eco12_clock: [llength $chosen] new flops hung on [llength [lsort -unique [lmap entry $chosen {lindex $entry 1}]]] leaf nets"
}

# ----------------------------------------------------------------------------
# Flops inside their leaves
# ----------------------------------------------------------------------------

# A trial of this stage outside make left new flops 50 to 100 um outside
# their leaf's cells, and the wire to them added up to 419 ps to the
# status load gate's leaves (clk_ring skew 0.719 ns against the 0.6 ns
# cap) and 266 ps of clock slew at tt. A new flop that stands further
# than the span limit outside its leaf's span therefore moves to the nearest
# point of the span, to be legalized there with every other cell locked,
# and the data wire that this adds is counted. Moved there before the new
# cells were spread (R33, first attempt), the legalizer, placing every
# new cell at once, put 59 flops 28 to 91 um outside their leaves.
proc eco12_clock::gather {block chosen} {
  variable leaves
  variable span_limit
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set added 0.0
  set farthest 0.0
  foreach entry $chosen {
    lassign $entry name net
    set inst [$block findInst $name]
    lassign [center $inst] x y
    lassign [dict get $leaves $net span] x0 y0 x1 y1
    set nx [expr {min(max($x, $x0), $x1)}]
    set ny [expr {min(max($y, $y0), $y1)}]
    set distance [expr {double(abs($nx - $x) + abs($ny - $y)) / $dbu}]
    if {$distance > $span_limit} {
      set master [$inst getMaster]
      $inst setLocation [expr {$nx - [$master getWidth] / 2}] [expr {$ny - [$master getHeight] / 2}]
      incr moved
      set added [expr {$added + $distance}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "eco12_clock: %d of %d new flops moved into their leaf's span, %.0f um in all, farthest %.0f um" \
          $moved [llength $chosen] $added $farthest]
  return $added
}

# Fails where a legalized new flop stands further than the far limit
# outside its leaf's span, or where a leaf's expected latest arrival, on
# where its new flops now stand, comes within the guard of either cap.
# Writes the leaves with their expected arrivals again.
proc eco12_clock::verify_spans {block chosen path} {
  variable leaves
  variable far_limit
  variable spread
  variable insertion_cap
  variable skew_cap
  variable guard
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0.0
  set faults {}
  set histogram [dict create]
  dict for {net leaf} $leaves {
    dict set leaves $net outside 0.0
  }
  foreach entry $chosen {
    lassign $entry name net
    lassign [center [$block findInst $name]] x y
    set distance [outside [dict get $leaves $net] $x $y $dbu]
    dict set leaves $net outside [expr {[dict get $leaves $net outside] + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    dict incr histogram [expr {$distance <= 0 ? "inside" : $distance <= 5 ? "0-5" : $distance <= 20 ? "5-20" : $distance <= 50 ? "20-50" : "over 50"}]
    if {$distance > $far_limit} {
      lappend faults [format "%s %.1f um outside %s" $name $distance $net]
    }
  }
  dict for {net leaf} $leaves {
    set count [llength [dict get $leaf added]]
    if {!$count} {
      continue
    }
    lassign [dict get $spread [dict get $leaf root]] earliest latest
    set late [expected $leaf $count [dict get $leaf outside]]
    if {$late > min($insertion_cap, $earliest + $skew_cap) - $guard} {
      lappend faults [format "%s expected at %.3f ns with %d new flops %.0f um out" $net $late $count [dict get $leaf outside]]
    }
  }
  puts [format "eco12_clock: farthest new flop %.1f um outside its leaf's span (limit %.1f um); flops by um outside: %s" \
          $farthest $far_limit $histogram]
  report $path
  if {[llength $faults]} {
    error "eco12_clock: [llength $faults] faults in the leaves as placed: [lrange $faults 0 4]"
  }
  return $farthest
}
