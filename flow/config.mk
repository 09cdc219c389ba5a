# ============================================================================
# config.mk    OpenROAD-flow-scripts settings of the pma_rx block
# ============================================================================

PMA_RX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PMA_RX_FLOW := $(PMA_RX_ROOT)/flow
export PMA_RX_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = pma_rx
export DESIGN_NICKNAME = pma_rx
export PLATFORM        = sky130hd

DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PMA_RX_ROOT)/design.json)

export VERILOG_FILES ?= $(addprefix $(PMA_RX_ROOT)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PMA_RX_ROOT)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and SRAM views
# ----------------------------------------------------------------------------

# The SRAM's LEF and Liberty are run-time copies under the work folder, made
# by the root Makefile. The LEF, already trimmed by the chip rules, gains
# antenna gate areas, and the Liberty loses its 0.04 ns pin transition limit,
# which repair_design can't meet at the slow corner.
SRAM_NAME      = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS     = $(WORK_HOME)/views
SRAM_FLOW_LEF  = $(SRAM_VIEWS)/$(SRAM_NAME).lef
SRAM_FLOW_LIB  = $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

# Routing copy of the SRAM with the side-pin access as pin metal
export SRAM_ACCESS_LEF = $(SRAM_VIEWS)/$(SRAM_NAME)_access.lef
export SRAM_ACCESS_LIB = $(SRAM_VIEWS)/$(SRAM_NAME)_access_TT_1p8V_25C.lib
CELL_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(SRAM_FLOW_LEF)
export ADDITIONAL_LIBS = $(SRAM_FLOW_LIB)
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM_NAME).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_FLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FLOW_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1

# ABC's area script, which maps for delay, with Kogge-Stone carry chains and
# no full-adder map. Full adders mapped ahead of ABC left the tail and FFE
# updates as ripple chains 9 ns over the period, and ABC_AREA = 0 was as slow.
# SYNTH_ARGS = -noabc met timing but came within 1% of the size bar.
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Constants cross the kept module boundaries, so that the SRAM's tied read
# select becomes a tie cell beside its pin instead of a far inverter, whose
# constant net repair_design leaves with a 2 ns slew.
export SYNTH_OPT_HIER = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(PMA_RX_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The logic fills about a fifth of the room that the SRAMs leave, so the
# routability passes are skipped and the placer packs it more densely.
export PLACE_DENSITY          ?= 0.55
export GPL_ROUTABILITY_DRIVEN ?= 0

# The SRAM outputs allow only 27.6 fF, which the placement estimate of their
# nets comes close to.
export CAP_MARGIN             ?= 20

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PMA_RX_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL    = $(PMA_RX_FLOW)/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the clock's mean arrival, which is only known once
# the tree is built, so the tree step's own repair is skipped and the hook
# reads the constraints again before repairing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PMA_RX_FLOW)/cts.tcl
export PRE_CTS_TCL            = $(PMA_RX_FLOW)/clock_layers.tcl
export HOLD_SLACK_MARGIN     ?= 0.05

# The stock tree serves clk_ring alone, on its root net and on the nets
# behind its clock gates, which get no tree unless listed. The hook builds
# clk_sym from the floorplan (flow/clock_tree.tcl). The root nets get no
# rule of their own, and the long-wire repair is left out, because it
# buffers every clock net, the unbuilt clk_sym too.
RING_CLOCK_NETS = clk_ring \
                  u_register_ring/u_coef_cdc/access_clk \
                  u_register_ring/u_coef_cdc/read_clk \
                  u_register_ring/u_config_cdc/transfer_clk \
                  u_register_ring/u_registers/ctrl_clk \
                  u_register_ring/u_registers/detect_clk \
                  u_register_ring/u_registers/step_clk \
                  u_register_ring/u_status_cdc/load_clk

export CTS_ARGS               = -sink_clustering_enable -apply_ndr none \
                                -clk_nets {$(strip $(RING_CLOCK_NETS))}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PMA_RX_FLOW)/global_route.tcl

# Global route runs as the project's own step (flow/global_route_step.tcl,
# make route), since the stock step stops on the overflow that it leaves
# (run R11).

# Before detailed route, the clock trunks are routed alone on met3 and met4
# and kept as fixed wires (flow/clock_trunk_route.tcl, run R19), since the
# router keeps no layer range of its own for clock nets. Each SRAM side pin
# is then reached through a via3 and met3 stub, which a copy of the SRAM
# master carries as pin metal for the route. The stub is drawn into the net
# after the route and the SRAMs go back to the flow's master
# (flow/sram_pin_access.tcl), since the router's own access ended in the
# macro's obstruction (runs R14, R15, R17).
export PRE_DETAIL_ROUTE_TCL  = $(PMA_RX_FLOW)/route.tcl
export POST_DETAIL_ROUTE_TCL = $(PMA_RX_FLOW)/route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 25

# Antennas are repaired in the project's global route step, where most are
# mended, and again after detailed route for what the route leaves, mostly
# SRAM inputs on met4 (R15: 99 nets). Each round routes the block again.
# The trunks' own are repaired in the trunk pass. The rounds after detailed
# route run in POST_DETAIL_ROUTE_TCL, which restores the trunk wires ahead of
# each route (R23 lost five trunks in the stock rounds).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Die, power grid and chip rules
# ----------------------------------------------------------------------------

-include $(PMA_RX_FLOW)/floorplan.mk
