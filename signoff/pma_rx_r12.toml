# ============================================================================
# pma_rx_r12.toml    Sign-off configuration of the release 1.2 ECO
# ============================================================================

include = ["signoff/pma_rx.limits.toml", "signoff/power_sources.toml", "signoff/pma_rx_common.toml",
           "signoff/pma_rx_r12_frozen.toml"]
name    = "pma_rx-r12"
design  = "eco/design.json"
patience = 4

# The patched RTL's synthesized netlist, and the ECO stage's database
[files]
synth = "build/pma_rx/flow/results/sky130hd/pma_rx/r12/1_2_yosys.v"
odb   = "build/pma_rx/flow/results/sky130hd/pma_rx/eco12elec/6_final.odb"
gds   = "build/pma_rx/flow/results/sky130hd/pma_rx/eco12elec/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------

# [frozen] is in signoff/pma_rx_r12_frozen.toml, which make r12-frozen
# writes from the build's lists of swept cells, new flops and chains

# The change's own targets: no start cell moved, and at most twice the
# cells that the patch synthesizes to (1,508 copied cone cells and 147 new
# flops, build/r12/change/change.txt)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 3310

# ----------------------------------------------------------------------------
# Release 1.2 tests
# ----------------------------------------------------------------------------

# The main bench holds its limit of 12 runs, so the change's tests run as a
# second bench of the same top. signoff runs it in coverage and mutants,
# where each run must pass with no mutant on, and not in bench or gatesim.
# Its cases are written by the patched model at build.
[[extra_bench]]
top      = "pma_rx_tb"
files    = ["build/r12/src/tb/pma_rx_line_pkg.sv", "build/r12/src/tb/pma_rx_tb.sv"]
plusargs = ["+test=crossing_hold", "+test=quality +cases=build/r12/src/tests/cases",
            "+test=quality_limits +cases=build/r12/src/tests/cases", "+test=quality_reset +cases=build/r12/src/tests/cases",
            "+test=coef_reset"]

# ----------------------------------------------------------------------------
# Crossings of the change
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_sym_n"]
to     = ["u_sym_ring_reset.stage1", "u_sym_ring_reset.stage2"]
modes  = ["func"]
reason = "symbol reset brought into the ring domain for the coefficient crossing's done synchronizer, asserted at once and released through its reset synchronizer"
