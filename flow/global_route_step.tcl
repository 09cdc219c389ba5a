# ============================================================================
# global_route_step.tcl    Global route and repair, overflow passed on
# ============================================================================

# The stock step stops on any overflow that the first route leaves, and its
# incremental routes after the repair have no way to let it through (run
# R11). This step repairs on the first route and routes afresh, with the
# overflow passed on to the detailed router, which has room to resolve a few
# tracks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The flow's load script sets no dont-use cells, so without this the repair
# takes the whole library: R23's took probec_p_8, whose met4 stands on a
# reserved track
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PMA_RX_ROOT)/flow/reserved_blockages.tcl
pin_access
reserved_blockages_lift
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Repair on global-route parasitics, then a fresh route of the moved cells'
# nets. An incremental route would stop on the overflow again.
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -verbose -allow_congestion

# Antennas are repaired on the global route, so that few are left for the
# repair after detailed route, which reroutes around the SRAM pins
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 30 -verbose -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

reserved_blockages_restore
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
