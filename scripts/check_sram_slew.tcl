# ============================================================================
# check_sram_slew.tcl    SRAM signal input slew of pma_rx at ss
# ============================================================================

set root   [file dirname [file dirname [file normalize [info script]]]]
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram   sky130_sram_1kbyte_1rw1r_32x256_8

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database  [setting SLEW_DB ""]
set spef      [setting SLEW_SPEF ""]
set sdc       [setting SLEW_SDC $root/constraints/func.sdc]
set sram_lib  [setting SLEW_SRAM_LIB $root/build/pma_rx/flow/views/${sram}_TT_1p8V_25C.lib]
set sram_pins [setting SLEW_SRAM_PINS 440]

# pma_rx Specification, section 5.6
set slew_limit 0.15
set listed     40

set misses 0
proc miss {message} {
  global misses listed
  incr misses
  if {$misses <= $listed} {
    puts "MISS  $message"
  }
}

proc cannot_run {message} {
  puts "check_sram_slew: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach path [list $database $sdc $sram_lib] {
  if {$path eq "" || ![file exists $path]} {
    cannot_run "'$path' is missing"
  }
}

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

if {[file extension $database] eq ".def"} {
  set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/sky130hd]
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef [setting SLEW_SRAM_LEF $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef]
  read_def $database
} else {
  read_db $database
}

set ::env(PMA_RX_ROOT) $root
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A routed database is judged on its max RC extraction, and only a DEF
# without wires, as the bad case, on the placement estimate
if {[file extension $database] eq ".def"} {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "info  parasitics estimated from the placement"
} else {
  if {$spef eq "" || ![file exists $spef]} {
    cannot_run "no slow corner SPEF (SLEW_SPEF: '$spef')"
  }
  read_spef $spef
  puts "info  parasitics extracted ([file tail [file dirname $spef]]/[file tail $spef])"
}

# ----------------------------------------------------------------------------
# Signal inputs
# ----------------------------------------------------------------------------

# Every input but the two clocks, which the clock tree check judges
set inputs {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $sram"] {
  foreach pin [get_pins -quiet [get_full_name $instance]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk0 clk1}} {
      lappend inputs $pin
    }
  }
}
if {[llength $inputs] != $sram_pins} {
  miss "[llength $inputs] SRAM signal inputs, not $sram_pins"
}

# Worst rising or falling slew of each input. A pin whose net carries no
# transition (a tie cell) has none and is counted apart.
set rows {}
set tied 0
foreach pin $inputs {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    miss "$name is open"
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    cannot_run "no slew read at $name ('$slew')"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    miss "$name has no cell driver"
    continue
  }
  if {[string match *__conb_* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
    incr tied
    continue
  }
  lappend rows [list $slew $name [get_full_name [lindex $drivers 0]]]
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

set over 0
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew name driver
  if {$slew > $slew_limit} {
    miss [format "%s at %.3f ns over %.2f ns, driven by %s" $name $slew $slew_limit $driver]
    incr over
  }
}
if {$misses > $listed} {
  puts "note  [expr {$misses - $listed}] more misses not listed"
}

set worst [lindex [lsort -real -decreasing -index 0 $rows] 0]
puts [format "info  %d signal inputs: %d switching, %d tied, %d over %.2f ns" \
        [llength $inputs] [llength $rows] $tied $over $slew_limit]
if {[llength $worst]} {
  puts [format "info  worst %.3f ns at %s" {*}[lrange $worst 0 1]]
}
puts "check_sram_slew: $misses misses in [file tail $database]"
exit [expr {$misses ? 1 : 0}]
