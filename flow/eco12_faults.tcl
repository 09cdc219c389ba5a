# ============================================================================
# eco12_faults.tcl    Faults of a detailed route's report, and new cells
#                     moved away from them
# ============================================================================

namespace eval eco12_faults {}

# Each fault as {type nets x0 y0 x1 y1 layer}, the box in um. A line in
# another form stops the reader.
proc eco12_faults::read {path} {
  set faults {}
  set channel [open $path]
  set nets {}
  set type ""
  foreach line [split [::read $channel] \n] {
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
      error "eco12_faults: line of $path not read: $line"
    }
  }
  close $channel
  return $faults
}

# New cells within $margin um of a fault, as a dict of name to the x of the
# fault's centre in database units. A cell of release 1.1 ($released), a
# macro, a cell that is not PLACED (clock cells are FIRM, tap cells LOCKED)
# and a cell with a clock pin or a pin on a clock net stay.
proc eco12_faults::movers {block faults released margin} {
  set dbu [$block getDbUnitsPerMicron]
  set movers [dict create]
  foreach fault $faults {
    lassign $fault type names x0 y0 x1 y1 layer
    set bx0 [expr {round(($x0 - $margin) * $dbu)}]
    set by0 [expr {round(($y0 - $margin) * $dbu)}]
    set bx1 [expr {round(($x1 + $margin) * $dbu)}]
    set by1 [expr {round(($y1 + $margin) * $dbu)}]
    set centre [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} {
        continue
      }
      if {[dict exists $released [$inst getName]] || [[$inst getMaster] isBlock]
          || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set movers [$inst getName] $centre
      }
    }
  }
  return $movers
}

# Moves each mover by its width and 2 um along its row, away from the
# centre of its fault, then legalizes the movers alone (every other placed
# cell LOCKED). Returns the signal nets of the movers. Stops if a cell
# other than a mover moved.
proc eco12_faults::move {block movers} {
  set dbu [$block getDbUnitsPerMicron]
  set start [eco12_place::record $block]
  dict for {name centre} $movers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 >= $centre ? 1 : -1}]
    $inst setLocation [expr {[$box xMin] + $side * ([$box getDX] + 2 * $dbu)}] [$box yMin]
  }
  eco12_place::legalize $block [dict remove $start {*}[dict keys $movers]]
  lassign [eco12_place::changed $block $start] moved resized removed
  foreach name [concat $moved $resized $removed] {
    if {![dict exists $movers $name]} {
      error "eco12_faults: cell $name changed, which is not a mover"
    }
  }
  set nets [dict create]
  dict for {name centre} $movers {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
