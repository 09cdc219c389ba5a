# ============================================================================
# release12.mk    Release 1.2 functional ECO of pma_rx
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.1's rtl/, model/ and tb/ stay as they are. The change lives in
# eco/ as patches, applied in this order to a copy under build/.
R12        := $(ROOT)/build/r12
R12_SRC    := $(R12)/src
R12_PATCH  := rtl model tb
R12_CASES  ?= quality overload

R12_APPLIED := $(R12_SRC)/applied
R12_INPUTS  := $(wildcard $(ROOT)/eco/*.patch $(ROOT)/rtl/*.sv $(ROOT)/model/*.py $(ROOT)/tb/*.sv $(ROOT)/tests/cases/*.hex)

$(R12_APPLIED): $(R12_INPUTS)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)/tests
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(R12_SRC)/
	cp -r $(ROOT)/tests/cases $(R12_SRC)/tests/
	for part in $(R12_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(R12_SRC) < $(ROOT)/eco/$$part.patch || exit 1; \
	done
	cd $(R12_SRC) && python3 model/gen_vectors.py $(R12_CASES) --out tests/cases
	touch $@

eco-src: $(R12_APPLIED)

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The frozen settings of flow/config.mk, on the patched files
R12_DESIGN := $(ROOT)/eco/design.json
R12_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R12_DESIGN))

R12_NETLIST = $(call RESULTS,r12)/1_2_yosys.v

$(R12_NETLIST): $(R12_APPLIED) $(R12_DESIGN) $(ROOT)/flow/config.mk | sram-views
	rm -rf $(call VARIANT,r12)
	$(ORFS) FLOW_VARIANT=r12 VERILOG_FILES="$(addprefix $(ROOT)/,$(R12_FILES))" synth

eco-synth: $(R12_NETLIST)

.PHONY: eco-synth

# ----------------------------------------------------------------------------
# Crossing test on release 1.1's RTL
# ----------------------------------------------------------------------------

# The release 1.2 bench's crossing test must fail on release 1.1's RTL,
# through the status crossing, whose snapshot reloads in a symbol reset.
# The clock gate cell's model comes from the lost-reset fences, and the
# SRAM's from the reset check, which keeps the kit model's cycle behaviour.
R11_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json)
R11_MODELS   = $(ROOT)/tb/lost_reset_fence.sv $(ROOT)/scripts/check_reset_x_sram.v
R11_CROSSING = $(R12)/crossing_r11

crossing-hold-r11:
	rm -rf $(R11_CROSSING)
	mkdir -p $(R11_CROSSING)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(NUM_CORES) --top-module pma_rx_tb \
	  -Mdir $(R11_CROSSING)/obj $(R11_MODELS) $(addprefix $(ROOT)/,$(R11_FILES)) \
	  $(R12_SRC)/tb/pma_rx_line_pkg.sv $(R12_SRC)/tb/pma_rx_tb.sv > $(R11_CROSSING)/build.log 2>&1
	cd $(R12_SRC) && $(R11_CROSSING)/obj/Vpma_rx_tb +test=crossing_hold +period_ns=13.333 > $(R11_CROSSING)/run.log 2>&1; true
	grep -E 'crossing:|BENCH' $(R11_CROSSING)/run.log
	grep -q '^BENCH FAIL' $(R11_CROSSING)/run.log
	! grep -q '^BENCH PASS' $(R11_CROSSING)/run.log
	grep -Eq '^status crossing: [0-9]+ symbol resets, [0-9]+ status reads in them, [1-9][0-9]* resets with another word' $(R11_CROSSING)/run.log

.PHONY: crossing-hold-r11

# ----------------------------------------------------------------------------
# Netlist change on the released database
# ----------------------------------------------------------------------------

R12_CHANGE  := $(R12)/change
R12_OLD      = $(call RESULTS,base)/1_2_yosys.v
R12_START    = $(call RESULTS,eco)/6_final.odb
R12_LIBERTY  = --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               --liberty $(SRAM_LIB)

$(R12_CHANGE)/plan.tsv: $(R12_OLD) $(R12_NETLIST) $(ROOT)/flow/eco12_netlist.py | sram-views
	rm -rf $(R12_CHANGE)
	python3 $(ROOT)/flow/eco12_netlist.py derive --old $(R12_OLD) --new $(R12_NETLIST) \
	  --out $(R12_CHANGE) $(R12_LIBERTY)

$(R12_CHANGE)/r12_1_netlist.odb: $(R12_CHANGE)/plan.tsv $(R12_START) $(R12_NETLIST) $(ROOT)/flow/eco12_netlist.tcl
	ECO12_DIR=$(R12_CHANGE) ECO12_IN_DB=$(R12_START) ECO12_NETLIST=$(R12_NETLIST) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/eco12_netlist.tcl 2>&1 | tee $(R12_CHANGE)/eco12_netlist.log

# The derivation writes the new flops' list beside the plan
$(R12_CHANGE)/new_flops.tsv: $(R12_CHANGE)/plan.tsv ;

eco12-netlist: $(R12_CHANGE)/r12_1_netlist.odb

# New and changed inputs of the edited database against the new netlist by
# yosys, every other input against the released database by structure
R12_CHECK = python3 $(ROOT)/flow/eco12_netlist.py check --plan $(R12_CHANGE)/plan.tsv --new $(R12_NETLIST) \
              --before $(R12_CHANGE)/r12_0_in.v --after $(R12_CHANGE)/r12_1_netlist.v $(R12_LIBERTY)

eco12-check: $(R12_CHANGE)/r12_1_netlist.odb
	$(R12_CHECK) 2>&1 | tee $(R12_CHANGE)/check.log

# The check must fail once the first changed register's D is moved onto
# another of its inputs
eco12-check-bad: $(R12_CHANGE)/r12_1_netlist.odb
	! $(R12_CHECK) --break "$$(awk -F'\t' '$$1 == "pin" {print $$2 ":" $$3; exit}' $(R12_CHANGE)/plan.tsv)" \
	    > $(R12_CHANGE)/check_bad.log 2>&1
	cat $(R12_CHANGE)/check_bad.log
	grep -q 'differs from the new netlist' $(R12_CHANGE)/check_bad.log

.PHONY: eco12-netlist eco12-check eco12-check-bad

# ----------------------------------------------------------------------------
# Physical ECO of the change
# ----------------------------------------------------------------------------

# The change's database holds the new cells unplaced, with the new flops'
# clock and scan inputs open. The stage places, clocks, stitches, repairs
# and routes them on release 1.1's routed block, in a variant of its own.
# Release 1.1's ECO variant is read as it stands. It is no prerequisite,
# because make would build it again whenever its scripts are newer.
R12_ECO      = $(call RESULTS,eco12)
R12_MODES   := func shift

$(R12_ECO)/6_0_eco12_routed.odb: $(R12_CHANGE)/r12_1_netlist.odb $(R12_CHANGE)/new_flops.tsv $(R12_NETLIST) \
                                 $(ROOT)/flow/eco12.tcl $(ROOT)/flow/eco12_place.tcl $(ROOT)/flow/eco12_clock_leaves.tcl \
                                 $(ROOT)/flow/eco12_scan.tcl $(ROOT)/flow/eco12_start.tcl $(ROOT)/flow/eco12_antenna.tcl \
                                 $(ROOT)/flow/eco_extract.tcl $(ROOT)/flow/eco12_sram_slew.tcl $(ROOT)/flow/eco_slew.tcl
	rm -rf $(call VARIANT,eco12)
	mkdir -p $(call VARIANT,eco12)
	cp $(call RESULTS,eco)/6_final.odb $(R12_ECO)/6_0_eco_in.odb
	cp $(call RESULTS,eco)/6_final.sdc $(R12_ECO)/6_0_eco_in.sdc
	cp $(call RESULTS,eco)/6_final.spef $(R12_ECO)/6_0_eco_in.spef
	cp $(call RESULTS,eco)/scan_chains.tsv $(R12_ECO)/6_0_scan_chains.tsv
	cp $(call RESULTS,eco)/5_2_trunks.wires $(call RESULTS,eco)/1_synth.sdc $(call RESULTS,eco)/5_route.sdc $(R12_ECO)/
	cp $(R12_CHANGE)/r12_1_netlist.odb $(R12_ECO)/6_0_change.odb
	cp $(call RESULTS,eco)/6_final.sdc $(R12_ECO)/6_0_change.sdc
	cp $(R12_CHANGE)/new_flops.tsv $(R12_NETLIST) $(R12_ECO)/
	$(ORFS) FLOW_VARIANT=eco12 RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(ORFS) FLOW_VARIANT=eco12 ECO_DRC_REPORT=$(WORK_HOME)/reports/sky130hd/pma_rx/eco/6_0_eco_drc.rpt \
	  RUN_SCRIPT=$(ROOT)/flow/eco12.tcl RUN_LOG_NAME_STEM=6_0_eco12 run

# The antenna rounds, stubs and fill in a session of their own, which reads
# the first session's databases
$(R12_ECO)/6_final.odb: $(R12_ECO)/6_0_eco12_routed.odb $(ROOT)/flow/eco12_final.tcl $(ROOT)/flow/eco12_start.tcl \
                        $(ROOT)/flow/eco12_place.tcl $(ROOT)/flow/eco12_antenna.tcl $(ROOT)/flow/eco12_timing.tcl
	rm -f $(R12_ECO)/6_1_fill.odb $(R12_ECO)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco12 RUN_SCRIPT=$(ROOT)/flow/eco12_final.tcl RUN_LOG_NAME_STEM=6_0_eco12_final run
	$(call r12_finish,eco12,$(R12_ECO)/6_0_eco12_leaves.tsv)

# The final report, GDS and each mode's slack and clock leaves of a
# variant, with the table of leaves that took new flops ($(2))
define r12_finish
	cp $(call RESULTS,$(1))/6_1_fill.sdc $(call RESULTS,$(1))/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	for mode in $(R12_MODES); do \
	  TIMING_DB=$(call RESULTS,$(1))/6_final.odb TIMING_SPEF=$(call RESULTS,$(1))/6_2_eco12 TIMING_MODE=$$mode \
	  TIMING_LEAVES=$(2) \
	    openroad -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/eco12_timing.tcl \
	    2>&1 | tee $(call LOGS,$(1))/6_2_timing_$$mode.log || exit 1; \
	done
endef

eco12: $(R12_ECO)/6_final.odb

# The router faults that the ECO stage's last route leaves are fixed on its
# filled database in a variant of their own (flow/eco12_fix.tcl), which is
# release 1.2's final database
R12_FIX = $(call RESULTS,eco12fix)

$(R12_FIX)/6_final.odb: $(R12_ECO)/6_final.odb $(ROOT)/flow/eco12_fix.tcl $(ROOT)/flow/eco12_place.tcl \
                        $(ROOT)/flow/eco12_antenna.tcl \
                        $(ROOT)/flow/eco12_clock_leaves.tcl $(ROOT)/flow/eco12_timing.tcl
	rm -rf $(call VARIANT,eco12fix)
	mkdir -p $(call VARIANT,eco12fix)
	cp $(R12_ECO)/6_1_fill.odb $(R12_FIX)/6_0_fix_in.odb
	cp $(R12_ECO)/6_1_fill.sdc $(R12_FIX)/6_0_fix_in.sdc
	cp $(R12_ECO)/6_final.spef $(R12_FIX)/6_0_fix_in.spef
	for corner in slow fast; do cp $(R12_ECO)/6_2_eco12_$$corner.spef $(R12_FIX)/6_0_fix_in_$$corner.spef; done
	cp $(R12_ECO)/6_0_eco_in.odb $(R12_ECO)/5_2_trunks.wires $(R12_ECO)/1_synth.sdc $(R12_ECO)/5_route.sdc \
	   $(R12_ECO)/scan_chains.tsv $(R12_ECO)/6_0_eco12_leaves.tsv $(R12_ECO)/new_flops.tsv $(R12_FIX)/
	$(ORFS) FLOW_VARIANT=eco12fix FIX_LEAF_RISE=0.15 FIX_LEAF_NEAR=10 FIX_DRC_REPORT=$(WORK_HOME)/reports/sky130hd/pma_rx/eco12/6_0_eco12_drc.rpt \
	  RUN_SCRIPT=$(ROOT)/flow/eco12_fix.tcl RUN_LOG_NAME_STEM=6_0_eco12_fix run
	$(call r12_finish,eco12fix,$(R12_FIX)/6_0_eco12_fix_leaves.tsv)

eco12-fix: $(R12_FIX)/6_final.odb

# Nets over a slew or capacitance limit on the fix stage's extraction are
# split on its final database in a variant of their own (flow/eco12_elec.tcl),
# which is release 1.2's final database. The routed database is routed again
# and filled in a session of its own (flow/eco12_elec_final.tcl).
R12_ELEC = $(call RESULTS,eco12elec)

$(R12_ELEC)/6_0_eco12_elec_routed.odb: $(R12_FIX)/6_final.odb $(ROOT)/flow/eco12_elec.tcl \
                                       $(ROOT)/flow/eco12_place.tcl $(ROOT)/flow/eco12_antenna.tcl $(ROOT)/flow/eco12_faults.tcl
	rm -rf $(call VARIANT,eco12elec)
	mkdir -p $(call VARIANT,eco12elec)
	cp $(R12_FIX)/6_final.odb $(R12_ELEC)/6_0_elec_in.odb
	cp $(R12_FIX)/6_final.sdc $(R12_ELEC)/6_0_elec_in.sdc
	for corner in slow fast; do cp $(R12_FIX)/6_2_eco12_$$corner.spef $(R12_ELEC)/6_0_elec_in_$$corner.spef; done
	cp $(R12_FIX)/6_0_eco_in.odb $(R12_FIX)/5_2_trunks.wires $(R12_FIX)/1_synth.sdc $(R12_FIX)/5_route.sdc \
	   $(R12_FIX)/scan_chains.tsv $(R12_FIX)/new_flops.tsv $(R12_FIX)/6_0_eco12_fix_leaves.tsv $(R12_ELEC)/
	$(ORFS) FLOW_VARIANT=eco12elec RUN_SCRIPT=$(ROOT)/flow/eco12_elec.tcl RUN_LOG_NAME_STEM=6_0_eco12_elec run

$(R12_ELEC)/6_final.odb: $(R12_ELEC)/6_0_eco12_elec_routed.odb $(ROOT)/flow/eco12_elec_final.tcl \
                         $(ROOT)/flow/eco12_antenna.tcl $(ROOT)/flow/eco12_faults.tcl $(ROOT)/flow/eco12_timing.tcl
	rm -f $(R12_ELEC)/6_0_eco12_elec_final_routed.odb $(R12_ELEC)/6_1_fill.odb $(R12_ELEC)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco12elec RUN_SCRIPT=$(ROOT)/flow/eco12_elec_final.tcl RUN_LOG_NAME_STEM=6_0_eco12_elec_final run
	$(call r12_finish,eco12elec,$(R12_ELEC)/6_0_eco12_fix_leaves.tsv)

eco12-elec: $(R12_ELEC)/6_final.odb

# The [frozen] table of the change's sign-off, from the build's own lists
r12-frozen: $(R12_ECO)/6_final.odb
	python3 $(ROOT)/flow/r12_frozen.py --swept $(R12_CHANGE)/swept.tsv --flops $(R12_ECO)/new_flops.tsv \
	  --chains $(R12_ECO)/scan_chains.tsv --released-chains $(call RESULTS,eco)/scan_chains.tsv \
	  --out $(ROOT)/signoff/pma_rx_r12_frozen.toml
	git -C $(ROOT) diff --exit-code signoff/pma_rx_r12_frozen.toml

# The comparison must fail once a swept cell is left out of the list
r12-frozen-bad: $(R12_ECO)/6_final.odb
	head -n -1 $(R12_CHANGE)/swept.tsv > $(R12)/swept_bad.tsv
	python3 $(ROOT)/flow/r12_frozen.py --swept $(R12)/swept_bad.tsv --flops $(R12_ECO)/new_flops.tsv \
	  --chains $(R12_ECO)/scan_chains.tsv --released-chains $(call RESULTS,eco)/scan_chains.tsv \
	  --out $(R12)/frozen_bad.toml
	! cmp -s $(R12)/frozen_bad.toml $(ROOT)/signoff/pma_rx_r12_frozen.toml

.PHONY: eco12 eco12-fix eco12-elec r12-frozen r12-frozen-bad

R12_FINAL = $(R12_ELEC)/6_final.odb
