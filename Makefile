# ============================================================================
# Makefile    Implementation flow of the pma_rx block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

WORK_HOME := $(ROOT)/build/pma_rx/flow
VIEWS     := $(WORK_HOME)/views
RULES     := $(WORK_HOME)/chip_rules

RESULTS    = $(WORK_HOME)/results/sky130hd/pma_rx/$(1)
LOGS       = $(WORK_HOME)/logs/sky130hd/pma_rx/$(1)
VARIANT    = $(foreach kind,results logs reports objects,$(WORK_HOME)/$(kind)/sky130hd/pma_rx/$(1))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         NUM_CORES=$(NUM_CORES) \
         YOSYS_EXE=$(shell command -v yosys) \
         OPENROAD_EXE=$(shell command -v openroad) \
         OPENSTA_EXE=$(shell command -v sta) \
         KLAYOUT_CMD=$(shell command -v klayout)

.PHONY: synth floorplan place cts grt-step route final eco signoff checks ci-flow floorplan-check-bad checks-bad eco-slew-bad eco12-readers-bad sram-views sram-trial views clean-flow

# ----------------------------------------------------------------------------
# Chip rules and SRAM views
# ----------------------------------------------------------------------------

SRAM     := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SRAM_LEF        := $(VIEWS)/$(SRAM).lef
SRAM_LIB        := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_ACCESS     := $(VIEWS)/$(SRAM)_access.lef
SRAM_ACCESS_LIB := $(VIEWS)/$(SRAM)_access_TT_1p8V_25C.lib

sram-views: $(SRAM_LEF) $(SRAM_LIB) $(SRAM_ACCESS) $(SRAM_ACCESS_LIB)

$(RULES)/$(SRAM).lef: $(ROOT)/flow/chip_rules.py $(SRAM_KIT)/lef/$(SRAM).lef
	python3 $< $(RULES)

# The kit's LEF gives no antenna gate area, so check_antennas would pass nets
# that break the rule in the GDS.
$(SRAM_LEF): $(RULES)/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	mv $@.tmp $@

# The route runs on this copy, whose side pins carry their via3 and met3
# stub, and every SRAM goes back to $(SRAM_LEF) after the last route
$(SRAM_ACCESS): $(ROOT)/flow/sram_access_lef.py $(SRAM_LEF)
	python3 $< $(SRAM_LEF) $@.tmp
	mv $@.tmp $@

# repair_design can't meet the 0.04 ns pin limit at the slow corner
# (RSZ-0090), and an SDC can't limit a pin. The run-time view holds every
# SRAM signal input to 0.15 ns instead (Specification, section 5.6).
$(SRAM_LIB): $(SRAM_KIT)/lib/$(notdir $(SRAM_LIB))
	mkdir -p $(@D)
	sed -E -e 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' \
	  -e '/^ *(bus\(din0\)|pin\((csb|web)[01]\))\{/a\        max_transition : 0.15 ;' $< > $@.tmp
	mv $@.tmp $@

# swapMaster stops OpenROAD with a segmentation fault when the new master has
# no Liberty cell and the old one has, so the copy gets the same view under
# its own name
$(SRAM_ACCESS_LIB): $(SRAM_LIB)
	sed -e 's/^library (\(.*\)_lib)/library (\1_access_lib)/' -e 's/^cell ($(SRAM))/cell ($(SRAM)_access)/' $< > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: sram-views
	$(ORFS) synth

floorplan: sram-views
	$(ORFS) floorplan

place: sram-views
	$(ORFS) place

cts: sram-views
	$(ORFS) cts

# Global route runs as a step of its own (flow/global_route_step.tcl), since
# the stock step stops on the overflow that it leaves (run R11). Its repair
# works on the worst 10% of the failing endpoints, because the full TNS
# repair ran for over 15 minutes without moving the worst slack.
GRT_STEP = $(ORFS) TNS_END_PERCENT=10 RUN_SCRIPT=$(ROOT)/flow/global_route_step.tcl RUN_LOG_NAME_STEM=5_1_grt run

# Slew and capacitance are repaired again on the step's final route, in a
# session of its own (flow/global_route_repair.tcl, run R21).
GRT_REPAIR = $(ORFS) TNS_END_PERCENT=10 RUN_SCRIPT=$(ROOT)/flow/global_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run

$(call RESULTS,base)/5_1_grt.odb: $(call RESULTS,base)/4_cts.odb $(ROOT)/flow/global_route_step.tcl $(ROOT)/flow/global_route.tcl \
                                  $(ROOT)/flow/reserved_blockages.tcl $(ROOT)/flow/global_route_repair.tcl
	$(GRT_STEP)
	$(GRT_REPAIR)

grt-step: $(call RESULTS,base)/5_1_grt.odb

# The step's database depends on the tree's, which only exists once the
# tree is built, so it is made by a make of its own.
route: sram-views
	$(ORFS) cts
	$(MAKE) --no-print-directory grt-step
	$(ORFS) route

final: route
	$(ORFS) finish

# The last timing misses and router faults are fixed on the routed block in
# a variant of its own, from which sign-off and the views are taken
ECO_FILES = 1_2_yosys.v 1_synth.sdc 5_route.sdc scan_chains.tsv 5_2_trunks.wires

$(call RESULTS,eco)/6_final.odb: $(call RESULTS,base)/6_final.odb $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_extract.tcl \
                                  $(ROOT)/flow/clock_trunk_hold.tcl $(ROOT)/flow/sram_ties.tcl $(ROOT)/flow/sram_pin_access.tcl \
                                  $(ROOT)/flow/eco_slew.tcl
	rm -rf $(call VARIANT,eco)
	mkdir -p $(call VARIANT,eco)
	cp $(call RESULTS,base)/6_final.odb $(call RESULTS,eco)/6_0_eco_in.odb
	cp $(call RESULTS,base)/6_final.sdc $(call RESULTS,eco)/6_0_eco_in.sdc
	cp $(addprefix $(call RESULTS,base)/,$(ECO_FILES)) $(call RESULTS,eco)/
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(ORFS) FLOW_VARIANT=eco ECO_DRC_REPORT=$(WORK_HOME)/reports/sky130hd/pma_rx/base/5_route_drc.rpt \
	  RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(call RESULTS,eco)/6_1_fill.sdc $(call RESULTS,eco)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(call RESULTS,eco)/6_final.odb

# A clean checkout builds the routed block first
$(call RESULTS,base)/6_final.odb:
	$(MAKE) --no-print-directory final

# ----------------------------------------------------------------------------
# SRAM side-pin trial
# ----------------------------------------------------------------------------

# One column pair of SRAMs with the block's tracks, reserved-track blockages,
# supply hookup and layer settings, routed alone in a few minutes. The
# target fails unless the route ends with no router fault and every pin net
# reaches its buffer. TRIAL_ALIGN=edge keeps the macros flush with the core
# edge, as before L-9, TRIAL_DRIVERS=band takes the input drivers to the
# logic band too, and TRIAL_PIN_ACCESS=1 draws the SRAM pin access.
TRIAL_ACCESS     ?= edge_band
TRIAL_ALIGN      ?= tracks
TRIAL_DRIVERS    ?= edge
TRIAL_PIN_ACCESS ?= 0
TRIAL_ITERATIONS ?= 20
TRIAL_NAME       ?= $(TRIAL_ACCESS)
TRIAL_DIR         = $(ROOT)/build/trial/$(TRIAL_NAME)
TRIAL_ENV         = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SRAM_FLOW_LEF=$(SRAM_LEF) SRAM_ACCESS_LEF=$(SRAM_ACCESS) \
                    TRIAL_DIR=$(TRIAL_DIR) TRIAL_ACCESS=$(TRIAL_ACCESS) TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) \
                    TRIAL_ALIGN=$(TRIAL_ALIGN) TRIAL_DRIVERS=$(TRIAL_DRIVERS) TRIAL_PIN_ACCESS=$(TRIAL_PIN_ACCESS) \
                    MAKE_TRACKS_CHIP=$(RULES)/make_tracks.tcl PADDING_TCL=$(RULES)/padding.tcl \
                    CLOCK_TRUNKS_TCL=$(RULES)/clock_trunks.tcl

sram-trial: sram-views
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	$(TRIAL_ENV) openroad -python -threads 1 -exit $(ROOT)/flow/sram_trial.py > $(TRIAL_DIR)/place.log 2>&1
	$(TRIAL_ENV) openroad -threads $(NUM_CORES) -exit $(ROOT)/flow/sram_trial_route.tcl > $(TRIAL_DIR)/route.log 2>&1
	grep 'Number of violations' $(TRIAL_DIR)/route.log | tail -1 | tee $(TRIAL_DIR)/faults.txt
	openroad -python -exit $(ROOT)/flow/sram_trial_nets.py $(TRIAL_DIR)/sram_trial_route.odb | tee -a $(TRIAL_DIR)/faults.txt
	grep -q 'Number of violations = 0\.' $(TRIAL_DIR)/faults.txt

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

include $(ROOT)/flow/release12.mk

# ----------------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------------

# Sign-off, the checks and the views read the ECO stage's database, which
# also routes what the detailed route left without a wire (run R23).
# FINAL_VARIANT=base takes the routed block itself.
FINAL_VARIANT ?= eco
FINAL          = $(call RESULTS,$(FINAL_VARIANT))/6_final.odb
FLOORPLAN = $(call RESULTS,base)/2_floorplan.odb

# The four-state reset check reads the synthesized netlist of the release
SYNTH_VARIANT ?= base
PADDING   = --padding $(RULES)/padding.tcl

# Every check runs, and the target fails at the end if any of them failed.
# The clock tree and SRAM slew checks read the final database's extraction
# with the kit's max RC rules at ss and min RC at ff.
CHECK_RC = $(ROOT)/build/checks/$(FINAL_VARIANT)

checks:
	status=0; \
	rm -rf $(CHECK_RC); \
	EXTRACT_DB=$(FINAL) EXTRACT_OUT=$(CHECK_RC) openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_corners.tcl || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(PADDING) || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(FINAL) $(PADDING) || status=1; \
	openroad -python -exit scripts/check_reserved_tracks.py $(FINAL) || status=1; \
	TRUNK_DB=$(FINAL) openroad -exit scripts/check_clock_trunks.tcl || status=1; \
	openroad -python -exit scripts/check_padding.py $(FINAL) $(PADDING) || status=1; \
	CLOCK_DB=$(FINAL) CLOCK_FLOORPLAN_DB=$(FLOORPLAN) CLOCK_SPEF_SLOW=$(CHECK_RC)/slow.spef CLOCK_SPEF_FAST=$(CHECK_RC)/fast.spef \
	  openroad -exit -threads $(NUM_CORES) scripts/check_clock_tree.tcl || status=1; \
	SLEW_DB=$(FINAL) SLEW_SPEF=$(CHECK_RC)/slow.spef openroad -exit -no_init scripts/check_sram_slew.tcl || status=1; \
	python3 scripts/scan_shift.py $(FINAL) || status=1; \
	scripts/check_reset_x.sh $(call RESULTS,$(SYNTH_VARIANT))/1_2_yosys.v $(ROOT)/build/reset_x/$(SYNTH_VARIANT) || status=1; \
	exit $$status

# Both releases are built and judged: release 1.1 by its own configuration
# on the ECO stage's database, release 1.2 by the change's configuration on
# the database of its ECO (flow/release12.mk)
signoff: $(FINAL) $(R12_FINAL)
	signoff run signoff/pma_rx.toml -D variant=$(FINAL_VARIANT) --out $(ROOT)/build/signoff/pma_rx; \
	status=$$?; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/pma_rx_r12.toml --out $(ROOT)/build/signoff/pma_rx-r12 || status=1; \
	$(MAKE) --no-print-directory checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 || status=1; \
	exit $$status

clean-flow:
	rm -rf $(WORK_HOME)

# ----------------------------------------------------------------------------
# CI flow leg
# ----------------------------------------------------------------------------

# Synthesis and a plain global placement in a variant of its own, with no
# timing-driven or routability passes and no repair, to keep it near 20
# minutes. The variant starts empty, because the flow's own dependencies
# miss changes to this configuration and its hooks. An endpoint fails only
# if every mode leaves it untimed.
CI_ORFS = $(ORFS) FLOW_VARIANT=ci \
            REMOVE_ABC_BUFFERS=1 \
            GPL_TIMING_DRIVEN=0 \
            GPL_ROUTABILITY_DRIVEN=0 \
            SKIP_REPORT_METRICS=1

CI_PLACED := $(call RESULTS,ci)/3_3_place_gp.odb
CI_LOGS   := $(call LOGS,ci)
MODES     := func shift

FLOORPLAN_CHECK = openroad -python -exit $(ROOT)/scripts/check_floorplan.py --padding $(RULES)/padding.tcl
BAD_MISSES      = 11

CHECK = CHECK_ODB=$(CI_PLACED) \
        CHECK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
        openroad -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/check_place.tcl

ci-flow: sram-views
	rm -rf $(call VARIANT,ci)
	$(CI_ORFS) synth floorplan 3_3_place_gp
	for mode in $(MODES); do \
	  CHECK_SDC=$(ROOT)/constraints/$$mode.sdc CHECK_UNTIMED=$(CI_LOGS)/untimed.$$mode \
	    $(CHECK) 2>&1 | tee $(CI_LOGS)/check_$$mode.log || exit 1; \
	done
	cp $(CI_LOGS)/untimed.func $(CI_LOGS)/untimed
	for mode in $(MODES); do \
	  comm -12 $(CI_LOGS)/untimed $(CI_LOGS)/untimed.$$mode > $(CI_LOGS)/untimed.both; \
	  mv $(CI_LOGS)/untimed.both $(CI_LOGS)/untimed; \
	done
	if [ -s $(CI_LOGS)/untimed ]; then \
	  echo "FAIL endpoints untimed in every mode:"; head -20 $(CI_LOGS)/untimed; exit 1; \
	fi
	$(FLOORPLAN_CHECK) $(call RESULTS,ci)/2_floorplan.odb
	$(FLOORPLAN_CHECK) $(CI_PLACED)
	$(MAKE) --no-print-directory floorplan-check-bad
	$(MAKE) --no-print-directory checks-bad
	$(MAKE) --no-print-directory eco-slew-bad
	$(MAKE) --no-print-directory eco12-readers-bad
	signoff run signoff/pma_rx.toml --early $(CI_PLACED) --out $(ROOT)/build/signoff/early

# The floorplan check must fail on a floorplan with one fault of each kind,
# and on each of them, not by crashing, and on an SRAM whose side edges have
# no met4 track just inside and whose side pins lie off the met3 tracks. The
# bad floorplans are written by their generator into the build folder.
BAD_CASE  := $(ROOT)/tests/cases/floorplan_bad
BAD_BUILT  = $(ROOT)/build/bad_cases

floorplan-check-bad: sram-views
	mkdir -p $(CI_LOGS)
	openroad -python -exit $(BAD_CASE)/make_floorplan_bad.py $(BAD_BUILT) > $(CI_LOGS)/floorplan_bad_gen.log 2>&1
	! $(FLOORPLAN_CHECK) $(BAD_BUILT)/floorplan_bad.def \
	    --settings $(BAD_CASE)/floorplan_bad.mk \
	    --padding $(BAD_CASE)/floorplan_bad_padding.tcl > $(CI_LOGS)/floorplan_bad.log 2>&1
	cat $(CI_LOGS)/floorplan_bad.log
	grep -q '^check_floorplan: $(BAD_MISSES) misses' $(CI_LOGS)/floorplan_bad.log
	! $(FLOORPLAN_CHECK) $(BAD_BUILT)/sram_edge_tracks.def \
	    --settings $(BAD_CASE)/floorplan_bad.mk \
	    --padding $(BAD_CASE)/floorplan_bad_padding.tcl > $(CI_LOGS)/sram_edge_tracks.log 2>&1
	grep 'west edge: no met4 track' $(CI_LOGS)/sram_edge_tracks.log
	grep 'met4 side pins off a met3 track' $(CI_LOGS)/sram_edge_tracks.log

# Each check of the final layout must fail on its bad case, written by
# tests/cases/make_bad_cases.py into the build folder, with the misses that
# the case holds
CASES := $(ROOT)/tests/cases

checks-bad:
	mkdir -p $(CI_LOGS)
	python3 $(CASES)/make_bad_cases.py $(BAD_BUILT)
	! openroad -python -exit $(ROOT)/scripts/check_reserved_tracks.py $(BAD_BUILT)/reserved_tracks_bad.def \
	    --lef $(CASES)/reserved_tracks_bad/met4_blocker.lef > $(CI_LOGS)/reserved_tracks_bad.log 2>&1
	grep -q '^check_reserved_tracks: 8 misses' $(CI_LOGS)/reserved_tracks_bad.log
	! openroad -python -exit $(ROOT)/scripts/check_padding.py $(BAD_BUILT)/padding_bad.def \
	    --padding $(CASES)/padding_bad/padding_bad_padding.tcl > $(CI_LOGS)/padding_bad.log 2>&1
	grep -q '^check_padding: 3 misses' $(CI_LOGS)/padding_bad.log
	! TRUNK_DB=$(BAD_BUILT)/clock_trunks_bad.def TRUNK_SDC=$(CASES)/clock_trunks_bad/clock_trunks_bad.sdc \
	    openroad -exit $(ROOT)/scripts/check_clock_trunks.tcl > $(CI_LOGS)/clock_trunks_bad.log 2>&1
	grep -q '^check_clock_trunks: 3 misses' $(CI_LOGS)/clock_trunks_bad.log
	! CLOCK_DB=$(BAD_BUILT)/clock_tree_bad.def CLOCK_SDC=$(CASES)/clock_tree_bad/clock_tree_bad.sdc CLOCK_SRAM_PINS=2 \
	    openroad -exit $(ROOT)/scripts/check_clock_tree.tcl > $(CI_LOGS)/clock_tree_bad.log 2>&1
	grep -q '^check_clock_tree: 2 misses' $(CI_LOGS)/clock_tree_bad.log
	! SLEW_DB=$(BAD_BUILT)/sram_slew_bad.def SLEW_SDC=$(CASES)/sram_slew_bad/sram_slew_bad.sdc SLEW_SRAM_PINS=55 \
	    openroad -exit -no_init $(ROOT)/scripts/check_sram_slew.tcl > $(CI_LOGS)/sram_slew_bad.log 2>&1
	grep -q '^check_sram_slew: 2 misses' $(CI_LOGS)/sram_slew_bad.log
	echo "checks-bad: every check failed on its bad case"

# The ECO's slew step must stop on a report line that names a violation in
# a form that it does not read, here a pin name wrapped onto its own line
eco-slew-bad:
	mkdir -p $(CI_LOGS)
	PMA_RX_ROOT=$(ROOT) openroad -no_init -exit $(CASES)/eco_slew_bad/check_parse.tcl > $(CI_LOGS)/eco_slew_bad.log 2>&1
	grep 'eco_slew_bad: the wrapped line stopped the parser' $(CI_LOGS)/eco_slew_bad.log

# The report readers of release 1.2's fix and electrical stages must stop on
# a line that they do not read: a fault with its layer written in another
# form, and a violator's pin name wrapped onto its own line
eco12-readers-bad:
	mkdir -p $(CI_LOGS)
	PMA_RX_ROOT=$(ROOT) openroad -no_init -exit $(CASES)/eco12_readers_bad/check_readers.tcl > $(CI_LOGS)/eco12_readers_bad.log 2>&1
	grep 'eco12_readers_bad: every reader stopped on its bad line' $(CI_LOGS)/eco12_readers_bad.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

-include $(ROOT)/flow/views.mk
