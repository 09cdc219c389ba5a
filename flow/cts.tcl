# ============================================================================
# cts.tcl    clk_sym tree and timing repair after the stock tree
# ============================================================================

# ----------------------------------------------------------------------------
# clk_sym tree
# ----------------------------------------------------------------------------

# The stock step builds only the clk_ring tree (CTS_ARGS), since the
# builder cannot balance the gated and SRAM branches of clk_sym.
source [file join [file dirname [info script]] clock_tree.tcl]

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, known only once the tree
# is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(PMA_RX_ROOT)/constraints/flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
