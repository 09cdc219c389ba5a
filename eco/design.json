{
  "top": "pma_rx",
  "files": [
    "build/r12/src/rtl/pma_rx_pkg.sv",
    "build/r12/src/rtl/sync_2ff.sv",
    "build/r12/src/rtl/reset_sync.sv",
    "build/r12/src/rtl/clock_gate.sv",
    "build/r12/src/rtl/sram_256x32.sv",
    "build/r12/src/rtl/tx_history.sv",
    "build/r12/src/rtl/echo_table.sv",
    "build/r12/src/rtl/echo_sum.sv",
    "build/r12/src/rtl/echo_tail.sv",
    "build/r12/src/rtl/ffe.sv",
    "build/r12/src/rtl/combiner.sv",
    "build/r12/src/rtl/detector.sv",
    "build/r12/src/rtl/timing_recovery.sv",
    "build/r12/src/rtl/ring_frame.sv",
    "build/r12/src/rtl/ring_registers.sv",
    "build/r12/src/rtl/ring_config_cdc.sv",
    "build/r12/src/rtl/ring_status_cdc.sv",
    "build/r12/src/rtl/ring_coef_cdc.sv",
    "build/r12/src/rtl/register_ring.sv",
    "build/r12/src/rtl/link_quality.sv",
    "build/r12/src/rtl/pma_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pma_rx_tb",
    "files": [
      "build/r12/src/tb/pma_rx_line_pkg.sv",
      "build/r12/src/tb/pma_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors +case=workload",
      "+test=vectors +case=idle",
      "+test=vectors +case=saturation",
      "+test=ring",
      "+test=adaptation",
      "+test=loop",
      "+test=reset +verilator+rand+reset+2",
      "+test=traffic",
      "+test=echo_delay",
      "+test=phase_bias",
      "+test=restore"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r12/src/model/pma_rx_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}