# ============================================================================
# route.tcl    Clock trunks and SRAM pin access before detailed route
# ============================================================================

# Padding for the diodes of the antenna repair after detailed route. Some
# still land against a padded cell (R22), and the ECO stage moves those.
source $::env(PADDING_TCL)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/clock_trunk_route.tcl
source $flow_dir/sram_pin_access.tcl
sram_pin_access::swap_to_access
