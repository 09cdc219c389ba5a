# ============================================================================
# check_clock_tree.tcl    Insertion delay, skew and utilization of pma_rx
# ============================================================================

set root   [file dirname [file dirname [file normalize [info script]]]]
set base   $root/build/pma_rx/flow/results/sky130hd/pma_rx/base
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram   sky130_sram_1kbyte_1rw1r_32x256_8

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database  [setting CLOCK_DB $base/6_final.odb]
set floorplan [setting CLOCK_FLOORPLAN_DB [file dirname $database]/2_floorplan.odb]
set spef_slow [setting CLOCK_SPEF_SLOW ""]
set spef_fast [setting CLOCK_SPEF_FAST ""]
set sdc       [setting CLOCK_SDC $root/constraints/func.sdc]
set sram_lib  [setting CLOCK_SRAM_LIB $root/build/pma_rx/flow/views/${sram}_TT_1p8V_25C.lib]
set sram_pins [setting CLOCK_SRAM_PINS 16]

set insertion_limit 3.5
set skew_limit      0.6

set misses 0
proc miss {message} {
  global misses
  puts "MISS  $message"
  incr misses
}

proc cannot_run {message} {
  puts "check_clock_tree: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------

foreach path [list $database $sdc $sram_lib] {
  if {![file exists $path]} {
    cannot_run "$path is missing"
  }
}

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $sram_lib
}

if {[file extension $database] eq ".def"} {
  set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/sky130hd]
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef [setting CLOCK_SRAM_LEF $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef]
  read_def $database
} else {
  read_db $database
}

# The constraints take the port budgets from the mean clock arrival, which
# they measure only once told that the tree is built.
set ::env(PMA_RX_ROOT) $root
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A routed database is judged on its extraction with the kit's max RC rules
# at the slow corner and min RC at the fast one. Only a DEF without wires,
# as the bad case, takes the placement estimate.
if {[file extension $database] eq ".def"} {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "info  parasitics estimated from the placement"
} else {
  foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
    if {$spef eq "" || ![file exists $spef]} {
      cannot_run "no $corner corner SPEF (CLOCK_SPEF_[string toupper $corner]: '$spef')"
    }
    read_spef -corner $corner $spef
    puts "info  parasitics at the $corner corner extracted ([file tail [file dirname $spef]]/[file tail $spef])"
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set macro_pins {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $sram"] {
  foreach name {clk0 clk1} {
    set pin [get_pins -quiet [get_full_name $instance]/$name]
    if {$pin ne ""} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] != $sram_pins} {
  miss "[llength $macro_pins] SRAM clock pins, not $sram_pins"
}

set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $macro_names} {
    lappend flop_pins $pin
  }
}
if {![llength $flop_pins]} {
  cannot_run "no flop clock pin in [file tail $database]"
}
puts "info  sinks: [llength $flop_pins] flop clock pins, [llength $macro_pins] SRAM clock pins"

# ----------------------------------------------------------------------------
# Latency of every sink
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at the pin, less the time of the source
# edge, by clock and corner. It carries the constraints' 5% late derate.
proc sink_latency {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set clocks {}
set unclocked 0
foreach pin [concat $flop_pins $macro_pins] {
  set found [sink_latency $pin]
  if {![dict size $found]} {
    incr unclocked
    continue
  }
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      lappend arrivals($clock,$corner) [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
}
if {$unclocked} {
  puts "note  $unclocked sinks carry no propagated clock and are left out"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew by clock and corner
# ----------------------------------------------------------------------------

puts [format "%-10s %-6s %6s %10s %10s %10s %10s" clock corner sinks earliest latest skew limit]
foreach clock [lsort $clocks] {
  foreach corner {slow fast} {
    if {![info exists arrivals($clock,$corner)]} {
      miss "$clock has no propagated arrival at the $corner corner"
      continue
    }
    set sorted [lsort -real -index 0 $arrivals($clock,$corner)]
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    set skew [expr {$latest - $earliest}]
    set judged [expr {$corner eq "slow"}]
    puts [format "%-10s %-6s %6d %10.3f %10.3f %10.3f %10s" $clock $corner [llength $sorted] \
            $earliest $latest $skew [expr {$judged ? "$insertion_limit/$skew_limit" : "-"}]]
    puts "info  $clock $corner: latest at $last, earliest at $first"
    if {!$judged} {
      continue
    }
    if {$latest > $insertion_limit} {
      miss [format "%s insertion delay %.3f ns at %s is over %.1f ns" $clock $latest $last $insertion_limit]
    }
    if {$skew > $skew_limit} {
      miss [format "%s skew %.3f ns (%s to %s) is over %.1f ns" $clock $skew $first $last $skew_limit]
    }
  }
}
if {![llength $clocks]} {
  cannot_run "no sink has a propagated clock arrival"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy]}]
}

# Final: every cell but fill and decap, SRAMs included
set block [ord::get_db_block]
set used 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![regexp {__(fill|decap)_} [$master getName]]} {
    set used [expr {$used + [area $master]}]
  }
}
puts [format "info  final utilization %.2f%% (cells less fill and decap, SRAMs) in %s" \
        [expr {100 * $used / [core_area $block]}] [file tail $database]]

# Starting: flops and clock gates at their scan twin's area, taps, SRAMs
if {[file exists $floorplan]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start_block [[$start_db getChip] getBlock]
  set used 0.0
  foreach instance [$start_block getInsts] {
    set master [$instance getMaster]
    if {[regexp {^(sky130_fd_sc_hd__)((df|edf|dlclkp)\w*)$} [$master getName] -> prefix rest]} {
      set twin [$start_db findMaster ${prefix}s$rest]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set used [expr {$used + [area $master]}]
  }
  puts [format "info  starting utilization %.2f%% (scan twins, taps, SRAMs) in %s" \
          [expr {100 * $used / [core_area $start_block]}] [file tail $floorplan]]
} else {
  puts "note  no floorplan database ($floorplan), so the starting utilization is not given"
}

puts "check_clock_tree: $misses misses in [file tail $database]"
exit [expr {$misses ? 1 : 0}]
