# ============================================================================
# route_post.tcl    SRAM pin access stubs after detailed route
# ============================================================================

sram_pin_access::draw

# Back to the flow's master after the last route of the session, so that
# fill, the final stage and the GDS merge see the kit's abstract
sram_pin_access::swap_to_kit

# The flow stops on an unrouted net without writing the route, so the route
# is kept for the ECO stage and the nets are named
if {![[ord::get_db_block] designIsRouted 1]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
}
