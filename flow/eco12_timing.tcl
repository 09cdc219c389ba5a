# ============================================================================
# eco12_timing.tcl    Slack and clock leaves of a routed pma_rx, by mode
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

set database [setting TIMING_DB ""]
set stem     [setting TIMING_SPEF [file rootname $database]]
set mode     [setting TIMING_MODE func]
set leaves   [setting TIMING_LEAVES ""]
set nominal  [setting TIMING_LEAVES_SPEF [file rootname $database].spef]
set sram_lib [setting TIMING_SRAM_LIB $root/build/pma_rx/flow/views/${sram}_TT_1p8V_25C.lib]
set rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

foreach path [list $database $sram_lib $root/constraints/$mode.sdc] {
  if {![file exists $path]} {
    puts "eco12_timing: $path is missing"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $sram_lib
}
read_db $database

# The slow corner takes the kit's maximum rules and the fast corner the
# minimum, as in the ECO stages. A missing extraction is made here, and
# this session writes no database.
if {![file exists ${stem}_slow.spef] || ![file exists ${stem}_fast.spef]} {
  define_process_corner -ext_model_index 0 X
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef ${stem}_$corner.spef
  }
}

set ::env(PMA_RX_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "eco12_timing: %-5s %-4s %-5s no path" $mode $corner $check]
      continue
    }
    puts [format "eco12_timing: %-5s %-4s %-5s %8.4f ns at %s" $mode $corner $check \
            [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Leaves that took new flops
# ----------------------------------------------------------------------------

# Latest rising clock arrival at the slow corner over a leaf's flops, on
# the nominal extraction that the project's clock-tree check reads
proc leaf_latest {net} {
  set latest {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

if {$leaves ne "" && $mode eq "func"} {
  set block [ord::get_db_block]
  read_spef $nominal
  sta::worst_slack_cmd max
  set channel [open $leaves]
  gets $channel header
  puts [format "%-44s %5s %8s %8s %8s" leaf added before expected after]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] net buffer source sinks added driven earliest latest expected
    puts [format "%-44s %5d %8.3f %8.3f %8.3f" $net $added $latest $expected [leaf_latest [$block findNet $net]]]
  }
  close $channel
}
