# ============================================================================
# route_post.tcl    Antenna rounds, trunk wires and SRAM stubs after route
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

# The stock rounds leave no hook between a repair and its route, so they are
# skipped (SKIP_ANTENNA_REPAIR_POST_DRT) and run here with the stock
# arguments. Each round restores the trunks after its repair, because the
# repair destroys the wires of the nets it touches (R23: four trunks beside
# new diodes). A trunk whose pins changed is routed again only after the
# last round, because the router would keep its old wire in view for the
# rounds that follow.
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {$round > 1 && ![check_antennas]} {
    break
  }
  if {![repair_antennas] && $round == 1} {
    break
  }
  clock_trunk::restore $block
  log_cmd detailed_route {*}$::all_args
}

# The route is kept for a look at the trunk that still differs
if {[catch {clock_trunk::verify $block} message]} {
  write_db $::env(RESULTS_DIR)/5_2_route_trunks.odb
  error $message
}

# ----------------------------------------------------------------------------
# SRAM stubs
# ----------------------------------------------------------------------------

sram_pin_access::draw

# Back to the flow's master after the last route of the session, so that
# fill, the final stage and the GDS merge see the kit's abstract
sram_pin_access::swap_to_kit

# The flow stops on an unrouted net without writing the route, so the route
# is kept for the ECO stage and the nets are named
if {![$block designIsRouted 1]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
}
