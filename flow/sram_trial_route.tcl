# ============================================================================
# sram_trial_route.tcl    Global and detailed route of the SRAM trial
# ============================================================================

read_db $::env(TRIAL_DIR)/sram_trial_place.odb
source [file join [file dirname [info script]] reserved_blockages.tcl]

set_routing_layers -signal met1-met4
source [file join [file dirname [info script]] global_route.tcl]

reserved_blockages_lift
global_route -congestion_iterations 30 -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt \
  -verbose -allow_congestion
reserved_blockages_restore
write_db $::env(TRIAL_DIR)/sram_trial_grt.odb

if {[info exists ::env(TRIAL_PIN_ACCESS)] && $::env(TRIAL_PIN_ACCESS)} {
  source [file join [file dirname [info script]] sram_pin_access.tcl]
  sram_pin_access::swap_to_access
}

set router_args {}
if {[info exists ::env(TRIAL_ROUTER_ARGS)]} {
  set router_args $::env(TRIAL_ROUTER_ARGS)
}
detailed_route -output_drc $::env(TRIAL_DIR)/sram_trial_drc.rpt \
  -droute_end_iter $::env(TRIAL_ITERATIONS) -verbose 1 {*}$router_args
if {[info exists ::env(TRIAL_PIN_ACCESS)] && $::env(TRIAL_PIN_ACCESS)} {
  sram_pin_access::draw
  sram_pin_access::swap_to_kit
}
write_db $::env(TRIAL_DIR)/sram_trial_route.odb
