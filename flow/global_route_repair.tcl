# ============================================================================
# global_route_repair.tcl    Slew and capacitance repair on the final route
# ============================================================================

# The step's own session can't repair again after its timing repair and
# legalization (EST-0104, inconsistent parasitics state), so this repair
# reads the step's database in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# The flow's load script sets no dont-use cells, so without this the repair
# takes the whole library: R23's took probec_p_8, whose met4 stands on a
# reserved track
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
reserved_blockages_lift
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# The fresh route and the antenna reroutes take some nets far round the
# SRAMs, well past what the step's repair saw (R21: an SRAM read net from
# 60 to 309 fF). The slew margin covers the rise from these estimates to
# extracted parasitics, up to a fifth on most nets and more on long ones.
# The timing repair then takes back what the new buffers cost the worst
# paths.
repair_design -verbose -slew_margin 30 -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 30 -verbose -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log

estimate_parasitics -global_routing
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_worst_slack -max
report_worst_slack -min
report_tns

reserved_blockages_restore
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
