# ============================================================================
# shift.sdc    Scan shift mode constraints of pma_rx
# ============================================================================

source /opt/signoff/sdc.tcl

set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports from one 25 MHz clock, so the two
# clocks share a waveform and are timed together.
create_clock -name clk_sym  -period 40.0 [get_ports clk_sym]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.4  [get_clocks {clk_sym clk_ring}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sym clk_ring}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has only a typical view, which stands in at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_cell]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan inputs, and test_mode hands both resets to their
# pins, which the tester holds inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_sym_n]
set_case_analysis 1 [get_ports rst_ring_n]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The cells' own limit at the slow corner. It holds the SRAM inputs as well,
# because set_max_transition takes no pins and their Liberty asks 0.04 ns,
# which no cell meets at this corner. The 0.15 ns to which the SRAM view can
# be trusted is held by make checks on the extracted layout (check_sram_slew).
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

set symbol_clock [at_mean_arrival clk_sym]
set ring_clock   [at_mean_arrival clk_ring]

set afe_inputs   [get_ports {afe_adc0[*] afe_adc1[*]}]
set afe_outputs  [get_ports {afe_tx_sym[*] afe_phase[*]}]
set pcs_inputs   [get_ports {pcs_tx_sym[*] pcs_tx_valid}]
set pcs_outputs  [get_ports {pcs_tx_ready pcs_rx_sym[*] pcs_rx_valid}]
set ring_inputs  [get_ports {ring_sdi ring_upd}]
set ring_outputs [get_ports ring_sdo]

# Functional budgets, kept so that every port has a delay
set_input_delay  {*}$symbol_clock -max 4.7  $afe_inputs
set_input_delay  {*}$symbol_clock -min 0.0  $afe_inputs
set_output_delay {*}$symbol_clock -max 4.7  $afe_outputs
set_output_delay {*}$symbol_clock -min 0.0  $afe_outputs
set_input_delay  {*}$symbol_clock -max 6.0  $pcs_inputs
set_input_delay  {*}$symbol_clock -min 0.0  $pcs_inputs
set_output_delay {*}$symbol_clock -max 6.0  $pcs_outputs
set_output_delay {*}$symbol_clock -min 0.0  $pcs_outputs
set_input_delay  {*}$ring_clock   -max 20.0 $ring_inputs
set_input_delay  {*}$ring_clock   -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock   -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock   -min 0.0  $ring_outputs

# The tester holds the functional inputs and ignores the functional outputs
# while it shifts. The inputs reach only D pins that scan_en deselects.
set_false_path -from [concat $afe_inputs $pcs_inputs $ring_inputs]
set_false_path -to   [concat $afe_outputs $pcs_outputs $ring_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$symbol_clock -max 20.0 $scan_inputs
set_input_delay  {*}$symbol_clock -min 0.0  $scan_inputs
set_output_delay {*}$symbol_clock -max 20.0 $scan_outputs
set_output_delay {*}$symbol_clock -min 0.0  $scan_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# sky130 scan flops check D whatever scan_en is, so the functional crossings
# keep their functional bound and cut hold. Only paths launched by flops are
# covered: the lockup latches between the two clocks' chains stay timed.
set_max_delay 13.333 -ignore_clock_latency -from [all_registers -edge_triggered -clock clk_sym]  -to [get_clocks clk_ring]
set_max_delay 13.333 -ignore_clock_latency -from [all_registers -edge_triggered -clock clk_ring] -to [get_clocks clk_sym]
set_false_path -hold -from [all_registers -edge_triggered -clock clk_sym]  -to [get_clocks clk_ring]
set_false_path -hold -from [all_registers -edge_triggered -clock clk_ring] -to [get_clocks clk_sym]
