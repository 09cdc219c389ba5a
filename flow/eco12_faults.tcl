# ============================================================================
# eco12_faults.tcl    Faults of a detailed route's report, new cells moved
#                     away from them, and the cells of release 1.1
# ============================================================================

namespace eval eco12_faults {}

# Names of the cells of the database at path (release 1.1's final one), as
# a dict
proc eco12_faults::released {path} {
  set released [odb::dbDatabase_create]
  odb::read_db $released $path
  set cells [dict create]
  foreach inst [[[$released getChip] getBlock] getInsts] {
    dict set cells [$inst getName] 1
  }
  odb::dbDatabase_destroy $released
  return $cells
}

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

# New cells within $margin um of a fault, as a dict of name to the fault's
# box with that margin in database units. A cell of release 1.1
# ($released), a macro, a cell that is not PLACED (clock cells are FIRM,
# tap cells LOCKED) and a cell with a clock pin or a pin on a clock net
# stay.
proc eco12_faults::movers {block faults released margin} {
  set dbu [$block getDbUnitsPerMicron]
  set movers [dict create]
  foreach fault $faults {
    lassign $fault type names x0 y0 x1 y1 layer
    set near [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                   [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    foreach inst [$block getInsts] {
      if {![overlaps [$inst getBBox] $near]} {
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
        dict set movers [$inst getName] $near
      }
    }
  }
  return $movers
}

proc eco12_faults::overlaps {box near} {
  lassign $near x0 y0 x1 y1
  expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

# Moves each mover out of its fault's box: along its row, away from the
# box's centre, by 1, 2, 3 and 4 times its width and 2 um, then the same
# to the other side, legalizing it alone (every other placed cell LOCKED)
# after each step until it stands clear of the box. In R43 a single shift
# let the legalizer put a cell back on its own sites, the nearest free
# ones, and the fault stayed. A mover that no step clears is left where
# the last step put it, and the stage's route judges it. Returns the
# signal nets of the movers. Stops if a cell other than a mover moved.
proc eco12_faults::move {block movers} {
  set dbu [$block getDbUnitsPerMicron]
  set start [eco12_place::record $block]
  dict for {name near} $movers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set step [expr {[$box getDX] + 2 * $dbu}]
    set centre [expr {([lindex $near 0] + [lindex $near 2]) / 2}]
    set side [expr {($x + [$box xMax]) / 2 >= $centre ? 1 : -1}]
    set clear 0
    foreach direction [list $side [expr {-$side}]] {
      foreach k {1 2 3 4} {
        $inst setLocation [expr {$x + $direction * $k * $step}] $y
        eco12_place::legalize $block [dict remove [eco12_place::record $block] $name]
        if {![overlaps [$inst getBBox] $near]} {
          set clear 1
          break
        }
      }
      if {$clear} {
        break
      }
    }
    set now [$inst getBBox]
    puts [format "eco12_faults: %s from %.2f %.2f to %.2f %.2f, %s" $name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [expr {double([$now xMin]) / $dbu}] [expr {double([$now yMin]) / $dbu}] \
          [expr {$clear ? "clear of its fault" : "not clear of its fault"}]]
  }
  lassign [eco12_place::changed $block $start] moved resized removed
  foreach name [concat $moved $resized $removed] {
    if {![dict exists $movers $name]} {
      error "eco12_faults: cell $name changed, which is not a mover"
    }
  }
  set nets [dict create]
  dict for {name near} $movers {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
