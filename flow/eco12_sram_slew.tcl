# ============================================================================
# eco12_sram_slew.tcl    SRAM signal inputs over 0.15 ns at ss
# ============================================================================

# Release 1.1's repair put a chain of wire buffers (buf_4, buf_2, buf_1)
# beside the corner driver of some SRAM pins on an edge flush with the core,
# and left the buf_1 to drive the 90 um to the pin: 0.63 to 0.79 ns at ss on
# the global route's estimate, against the 0.15 ns of the pma_rx
# Specification, section 5.6. Each switching SRAM input over that limit on
# the session's slow-corner parasitics gets a buf_8 beside its driver, which
# then drives only that buffer's input.

namespace eval eco12_sram_slew {
  variable limit  0.15
  variable buffer sky130_fd_sc_hd__buf_8
  variable sram   sky130_sram_1kbyte_1rw1r_32x256_8
}

proc eco12_sram_slew::inputs {} {
  variable sram
  set pins {}
  foreach instance [get_cells -hierarchical -filter "ref_name == $sram"] {
    foreach pin [get_pins [get_full_name $instance]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk0 clk1}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc eco12_sram_slew::repair {} {
  variable limit
  variable buffer
  set count 0
  set pins [inputs]
  if {[llength $pins] != 440} {
    error "eco12_sram_slew: [llength $pins] SRAM signal inputs, not 440"
  }
  foreach pin $pins {
    set name  [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      error "eco12_sram_slew: $name has no cell driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match *__conb_* [$master getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $point \
      -buffer_name eco12_sram_ -net_name eco12_sram_net_
    puts [format "eco12_sram_slew: %s at %.3f ns, driven by %s (%s), buffer at %.1f %.1f" \
            $name $slew [[$driver getInst] getName] [$master getName] {*}$point]
    incr count
  }
  puts "eco12_sram_slew: $count of [llength $pins] SRAM signal inputs over $limit ns buffered"
}
