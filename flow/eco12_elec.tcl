# ============================================================================
# eco12_elec.tcl    Slew and capacitance of the release 1.2 change, mended
#                   on its routed database
# ============================================================================

# The fix stage repairs the new nets before it routes them again, and its
# repair sees no wire on the nets that it edits: in R37 a nor2_8 of the
# copied read multiplexer drove 486 fF once routed, and a frame register
# drove 495 fF of released and new loads, a net that the repair may not
# buffer at all. This stage reads the fix stage's final database with its
# extraction at ss and ff, and splits every net over a slew or capacitance
# limit that a new cell drives or loads by a new buf_8 beside its driver:
# a released driver gives the buffer its new loads and its released loads
# beyond 50 um and keeps the rest, and a new driver gives the buffer all
# its loads. The new loads of an input port's net go to a new buf_2 beside
# the port's input buffer, on its output. Only the new buffers move; their nets are routed again with the
# clock trunks held, and the stage ends as the fix stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_elec_in.odb 6_0_elec_in.sdc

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
source $::env(PMA_RX_ROOT)/flow/eco12_faults.tcl

clock_trunk::load $::env(RESULTS_DIR)/5_2_trunks.wires

set released_cells [eco12_faults::released $::env(RESULTS_DIR)/6_0_eco_in.odb]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_elec_in_$corner.spef
}

# ----------------------------------------------------------------------------
# Nets over a limit
# ----------------------------------------------------------------------------

# Nets of the pins that report_check_types lists as violators. A line
# that names a violation in a form not read here stops the stage.
proc elec_report_nets {block path} {
  set found [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {[regexp {VIOLATED} $line]} {
        close $channel
        error "eco12_elec: line of $path not read: $line"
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
      error "eco12_elec: no instance for pin $pin of $path"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set found [[$iterm getNet] getName] 1
    }
  }
  close $channel
  return $found
}

proc elec_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc elec_violators {block path} {
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  return [elec_report_nets $block $path]
}

# A slew of 1.2 ns in place of the 1.5 ns design limit, so that a net that
# routing again makes a little slower is split too; capacitance keeps the
# cells' own limits
set_max_transition 1.2 [current_design]
set over [elec_violators $block $::env(REPORTS_DIR)/6_0_eco12_elec_before.rpt]
puts "eco12_elec: [dict size $over] nets over a slew or capacitance limit"

# ----------------------------------------------------------------------------
# Splits
# ----------------------------------------------------------------------------

remove_fillers
set start [eco12_place::record $block]
reserved_blockages_lift
global_route -start_incremental

set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set nets [dict create]
set count 0
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set port_count 0
set left {}
foreach name [dict keys $over] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    lappend left $name
    continue
  }
  set driver NULL
  set released_loads {}
  set new_loads {}
  set diodes {}
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $iterm
    } elseif {[dict exists $released_cells [$inst getName]]} {
      lappend released_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  # An input port's net: the netlist change hangs a new load of a port on
  # the port's own net, where release 1.1 has only the port's input buffer,
  # and the fix stage moves such loads behind the buffer only when it is a
  # buf or clkbuf. In R52 the new reset bypass of u_sym_ring_reset
  # (eco12_c873, eco12_c874) took test_mode 300 um past input97, a
  # clkdlybuf4s15_1, and signoff read 1.535 ns there. Hung on input97's
  # output instead (R53), the weak delay buffer read 1.760 ns, against
  # 1.016 ns with its released loads alone. The new loads, and the diodes
  # nearest them, therefore go to a new buf_2 beside the input buffer,
  # whose small input is the only load added to the buffer's output.
  if {$driver eq "NULL" && [llength [$net getBTerms]] && !$macro} {
    set port_buffer NULL
    foreach iterm $released_loads {
      set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {$lib_cell ne "" && [$lib_cell is_buffer]} {
        if {$port_buffer ne "NULL"} {
          error "eco12_elec: port net $name has more than one released buffer"
        }
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne "NULL" && [llength $new_loads]} {
      set moving $new_loads
      set diodes_moved 0
      foreach diode $diodes {
        lassign [elec_center [$diode getInst]] dx dy
        set best {}
        foreach iterm [concat $new_loads $released_loads] {
          lassign [elec_center [$iterm getInst]] lx ly
          set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
          }
        }
        if {[lindex $best 1] in $new_loads} {
          lappend moving $diode
          incr diodes_moved
        }
      }
      set buffered [[$port_buffer findITerm X] getNet]
      set cell   [odb::dbInst_create $block $port_buffer_master eco12_elec_port_$port_count]
      set output [odb::dbNet_create $block eco12_elec_port_${port_count}_net]
      incr port_count
      [$cell findITerm A] connect $buffered
      [$cell findITerm X] connect $output
      foreach iterm $moving {
        $iterm disconnect
        $iterm connect $output
      }
      lassign [elec_center $port_buffer] x y
      $cell setLocation [expr {$x - [$port_buffer_master getWidth] / 2}] [expr {$y - [$port_buffer_master getHeight] / 2}]
      $cell setPlacementStatus PLACED
      dict set nets $name 1
      dict set nets [$buffered getName] 1
      dict set nets [$output getName] 1
      puts "eco12_elec: port net $name: [llength $new_loads] new loads and $diodes_moved of [llength $diodes] diodes\
            moved to [$cell getName] beside its input buffer [$port_buffer getName] (net [$buffered getName])"
      continue
    }
  }
  if {$driver eq "NULL" || $macro} {
    puts "eco12_elec: net $name has no cell driver or reaches an SRAM, not split"
    lappend left $name
    continue
  }
  # A released driver keeps its released loads within reach and gives the
  # buffer the rest. Kept whole, detect[22]'s sdfrtp_1 drove a released load
  # 160 um away and read 131.8 fF and 1.70 ns in R46's signoff.
  set released_driver [dict exists $released_cells [[$driver getInst] getName]]
  set staying {}
  set far_released 0
  if {$released_driver} {
    set moving $new_loads
    lassign [elec_center [$driver getInst]] dx dy
    foreach iterm $released_loads {
      lassign [elec_center [$iterm getInst]] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        lappend moving $iterm
        incr far_released
      } else {
        lappend staying $iterm
      }
    }
  } else {
    set moving [concat $released_loads $new_loads]
  }
  if {![llength $moving]} {
    puts "eco12_elec: net $name has a released driver and only released loads within reach, not split"
    lappend left $name
    continue
  }
  # A diode stands beside the load that it protects and goes with it: left
  # on the driver's side, a trial on R37's database kept the whole wire
  # there and the driver's slew at 6.69 ns
  set diodes_moved 0
  foreach diode $diodes {
    lassign [elec_center [$diode getInst]] dx dy
    set best {}
    foreach group {moving staying} {
      foreach iterm [set $group] {
        lassign [elec_center [$iterm getInst]] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $group]
        }
      }
    }
    if {[lindex $best 1] eq "moving"} {
      lappend moving $diode
      incr diodes_moved
    }
  }
  set cell   [odb::dbInst_create $block $buffer eco12_elec_split_$count]
  set output [odb::dbNet_create $block eco12_elec_split_${count}_net]
  incr count
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [elec_center [$driver getInst]] x y
  $cell setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $cell setPlacementStatus PLACED
  dict set nets $name 1
  dict set nets [$output getName] 1
  puts "eco12_elec: net $name split by [$cell getName]: [expr {$released_driver ? "released" : "new"}] driver,\
        [llength $released_loads] released and [llength $new_loads] new loads, [expr {[llength $moving] - $diodes_moved}] loads\
        ($far_released released beyond 50 um) and $diodes_moved of [llength $diodes] diodes moved to the buffer"
}
puts "eco12_elec: $count nets split, $port_count port nets' new loads moved to a buffer beside the input buffer,\
      [llength $left] over a limit left as they are: [lrange $left 0 19]"

eco12_place::legalize $block $start
check_placement -verbose
lassign [eco12_place::changed $block $start] moved resized removed
if {[llength $moved] || [llength $resized] || [llength $removed]} {
  error "eco12_elec: cells of the fix stage's database changed: [lrange [concat $moved $resized $removed] 0 19]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set trunks [dict create]
foreach name [dict keys $::clock_trunk::held] {
  dict set trunks $name 1
}
foreach name [dict keys $nets] {
  if {[dict exists $trunks $name]} {
    error "eco12_elec: trunk $name would be routed again"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco12_elec: [dict size $nets] nets routed again"

global_route -end_incremental -congestion_iterations 30 -allow_congestion
reserved_blockages_restore
sram_pin_access::swap_to_access
clock_trunk::restore $block
set report $::env(REPORTS_DIR)/6_0_eco12_elec_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set rounds [eco12_antenna_rounds $block nets $report]

# The router of this session keeps a fault that the stored database does
# not hold: R40, R41, R43 and R45 kept one met3 spacing fault (VSS via stack
# against u_register_ring/detect[13], at 1263.54, 899.96) through every
# pass, at the same box after R45 had moved both new cells beside it 14 and
# 7 um away, while a detailed route of R45's routed database in a new
# session read no fault, and neither did a route of detect[13] alone from
# it (run R46's record). This session therefore ends with its routed
# database and the nets that it routed; flow/eco12_elec_final.tcl routes the
# database again in a session of its own, judges its faults and fills.
set channel [open $report]
set faults [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_0_eco12_elec_routed.odb
set channel [open $::env(RESULTS_DIR)/6_0_eco12_elec_nets.txt w]
puts $channel [join [lsort [dict keys $nets]] \n]
close $channel
puts "eco12_elec: $count nets split, [dict size $nets] nets routed, $rounds antenna rounds, $faults router faults\
      left in this session, [expr {([clock seconds] - $started) / 60}] minutes"
