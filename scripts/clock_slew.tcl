# ============================================================================
# clock_slew.tcl    Clock-pin slew of pma_rx registers at typical
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set kit  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting SLEW_DB $root/build/pma_rx/flow/results/sky130hd/pma_rx/base/5_1_grt.odb]
set spef     [setting SLEW_SPEF ""]
set mode     [setting SLEW_MODE func]
set sram_lib [setting SLEW_SRAM_LIB $root/build/pma_rx/flow/views/${sram}_TT_1p8V_25C.lib]
set limit    [setting SLEW_LIMIT 0.150]
set list     [setting SLEW_LIST ""]

foreach path [list $database $sram_lib $root/constraints/$mode.sdc] {
  if {![file exists $path]} {
    puts "clock_slew: $path is missing"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_lib
read_db $database

# The tree builder escapes the slashes in the names it makes under a kept
# module, and the sign-off extraction writes them plain. The names are taken
# plain here (in memory only) so that its SPEF finds every clk_ring net.
if {$spef ne ""} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

set ::env(PMA_RX_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
  source $root/build/pma_rx/flow/chip_rules/clock_trunks.tcl
  estimate_parasitics -global_routing
  set parasitics "global route"
}
puts "clock_slew: [file tail $database], mode $mode, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Flops and the lockup latches, by the clock that reaches them. SRAM clock
# pins are left out, since the macro's own limit governs them.
proc on_block {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

if {$list ne ""} {
  set out [open $list w]
}
set total 0
set total_over 0
set worst_all 0.0
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
  set count 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[on_block $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$list ne ""} {
      puts $out [format "%s\t%s\t%s\t%.6f" $mode $clock [get_full_name $pin] $slew]
    }
  }
  puts [format "clock_slew: %-8s %-6s %5d pins  worst %7.2f ps at %s  %d over %.0f ps" \
          $clock $mode $count [expr {$worst * 1e3}] $worst_pin $over [expr {$limit * 1e3}]]
  incr total $count
  incr total_over $over
  set worst_all [expr {max($worst_all, $worst)}]
}
puts [format "clock_slew: all      %-6s %5d pins  worst %7.2f ps  %d over %.0f ps" \
        $mode $total [expr {$worst_all * 1e3}] $total_over [expr {$limit * 1e3}]]
if {$list ne ""} {
  close $out
}
