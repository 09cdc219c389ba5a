# ============================================================================
# pma_rx.toml    Sign-off configuration of the pma_rx block
# ============================================================================

include = ["signoff/pma_rx.limits.toml", "signoff/power_sources.toml", "signoff/pma_rx_common.toml"]
design  = "design.json"
patience = 4

# A trial layout is judged with -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/pma_rx/flow/results/sky130hd/pma_rx/$variant/1_2_yosys.v"
odb   = "build/pma_rx/flow/results/sky130hd/pma_rx/$variant/6_final.odb"
gds   = "build/pma_rx/flow/results/sky130hd/pma_rx/$variant/6_final.gds"

