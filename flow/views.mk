# ============================================================================
# views.mk    Hand-off views of the final pma_rx
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and folders
# ----------------------------------------------------------------------------

FINAL_DB   ?= $(FINAL)
FINAL_GDS  ?= $(FINAL_DB:.odb=.gds)
HANDOFF    ?= $(ROOT)/build/pma_rx/handoff
PYTHON_EXE ?= python3

VIEW_WORK    = $(HANDOFF)/work
VIEW_SCRIPTS = $(ROOT)/scripts/views
VIEW_SOURCE  = $(VIEW_WORK)/source
VIEW_DB_NAME = $(patsubst $(ROOT)/%,%,$(abspath $(FINAL_DB)))
TECH_LEF     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

VIEW_CORNERS := slow fast
VIEW_MODES   := func shift

# The SRAM has a typical view only, which stands in at both corners
#               cell Liberty                    RC rules
CORNER_slow  := sky130_fd_sc_hd__ss_100C_1v60   max
CORNER_fast  := sky130_fd_sc_hd__ff_n40C_1v95   min

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

corner_lib  = $(CELL_LIB_DIR)/$(word 1,$(CORNER_$(1))).lib $(SRAM_LIB)
corner_rc   = $(RC_RULES).$(word 2,$(CORNER_$(1))).calibre
corner_text = $(subst sky130_fd_sc_hd__,,$(word 1,$(CORNER_$(1)))) with $(word 2,$(CORNER_$(1))) RC

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

VIEW_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
VIEW_PYTHON   = openroad -python -no_init -no_splash -threads $(NUM_CORES) -exit
VIEW_STA      = sta -no_init -no_splash -exit

# A step writes its log, which is shown when it fails
run = $(1) > $(2) 2>&1 || { tail -20 $(2); echo "FAIL see $(2)"; exit 1; }

# A read-back passes only with a clean log, since the readers carry on past
# names and statements that they can't match and only warn
LOG_FAULT = ^(Warning|Error|\[WARNING|\[ERROR)
read_back = $(1) > $(2) 2>&1 && ! grep -q -E '$(LOG_FAULT)' $(2) || \
              { grep -m 20 -E '$(LOG_FAULT)' $(2); tail -5 $(2); echo "FAIL see $(2)"; exit 1; }

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------

VIEW_FILES = $(addprefix $(HANDOFF)/,pma_rx.gds pma_rx.lef pma_rx.v pma_rx.pg.v \
               $(foreach corner,$(VIEW_CORNERS),pma_rx_$(corner).lib pma_rx_$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),pma_rx_$(mode).sdc))

views: $(VIEW_FILES)

$(VIEW_WORK):
	mkdir -p $@

# The database's name, rewritten only when it changes, so that a FINAL_DB
# given on the command line rebuilds every view even if it is older
.PHONY: view-source
$(VIEW_SOURCE): view-source | $(VIEW_WORK)
	echo '$(abspath $(FINAL_DB)) $(abspath $(FINAL_GDS))' | cmp -s - $@ || \
	  echo '$(abspath $(FINAL_DB)) $(abspath $(FINAL_GDS))' > $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(HANDOFF)/pma_rx.gds: $(FINAL_GDS) $(VIEW_SOURCE) $(VIEW_SCRIPTS)/check_gds.py
	cp $(FINAL_GDS) $(VIEW_WORK)/pma_rx.gds
	$(call read_back,$(PYTHON_EXE) $(VIEW_SCRIPTS)/check_gds.py $(VIEW_WORK)/pma_rx.gds,$(VIEW_WORK)/check_gds.log)
	mv $(VIEW_WORK)/pma_rx.gds $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

NETLIST_CHECK = VIEW_LIBS="$(call corner_lib,slow)" $(VIEW_STA) $(VIEW_SCRIPTS)/check_netlist.tcl

$(HANDOFF)/pma_rx.v $(HANDOFF)/pma_rx.pg.v &: $(FINAL_DB) $(VIEW_SOURCE) $(SRAM_LIB) \
    $(VIEW_SCRIPTS)/write_netlist.tcl $(VIEW_SCRIPTS)/check_netlist.tcl
	$(call run,VIEW_DB=$(FINAL_DB) VIEW_LIBS="$(call corner_lib,slow)" VIEW_OUT=$(VIEW_WORK)/pma_rx \
	  $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/write_netlist.tcl,$(VIEW_WORK)/netlist.log)
	$(call read_back,VIEW_NETLIST=$(VIEW_WORK)/pma_rx.v VIEW_SUPPLIES=0 $(NETLIST_CHECK),$(VIEW_WORK)/check_netlist.log)
	$(call read_back,VIEW_NETLIST=$(VIEW_WORK)/pma_rx.pg.v VIEW_SUPPLIES=1 $(NETLIST_CHECK),$(VIEW_WORK)/check_netlist_pg.log)
	mv $(VIEW_WORK)/pma_rx.v $(VIEW_WORK)/pma_rx.pg.v $(HANDOFF)/

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

$(HANDOFF)/pma_rx.lef: $(FINAL_DB) $(VIEW_SOURCE) $(HANDOFF)/pma_rx.pg.v \
    $(VIEW_SCRIPTS)/write_abstract.py $(VIEW_SCRIPTS)/check_abstract.py
	$(call run,$(VIEW_PYTHON) $(VIEW_SCRIPTS)/write_abstract.py $(FINAL_DB) $(VIEW_WORK)/pma_rx.lef,$(VIEW_WORK)/lef.log)
	$(call read_back,$(VIEW_PYTHON) $(VIEW_SCRIPTS)/check_abstract.py \
	  $(TECH_LEF) $(VIEW_WORK)/pma_rx.lef $(HANDOFF)/pma_rx.pg.v,$(VIEW_WORK)/check_lef.log)
	mv $(VIEW_WORK)/pma_rx.lef $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The writer stamps the time of the run, which is taken out so that every
# run of the same database gives the same file
$(HANDOFF)/pma_rx_%.spef: $(FINAL_DB) $(VIEW_SOURCE) $(HANDOFF)/pma_rx.v $(SRAM_LIB) \
    $(VIEW_SCRIPTS)/extract_parasitics.tcl $(VIEW_SCRIPTS)/check_parasitics.tcl
	$(call run,VIEW_DB=$(FINAL_DB) VIEW_RULES=$(call corner_rc,$*) VIEW_OUT=$(VIEW_WORK)/pma_rx_$*.spef \
	  $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/extract_parasitics.tcl,$(VIEW_WORK)/spef_$*.log)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(VIEW_WORK)/pma_rx_$*.spef
	$(call read_back,VIEW_LIBS="$(call corner_lib,$*)" VIEW_NETLIST=$(HANDOFF)/pma_rx.v \
	  VIEW_SPEF=$(VIEW_WORK)/pma_rx_$*.spef $(VIEW_STA) $(VIEW_SCRIPTS)/check_parasitics.tcl,$(VIEW_WORK)/check_spef_$*.log)
	mv $(VIEW_WORK)/pma_rx_$*.spef $@

# ----------------------------------------------------------------------------
# Clock arrival and constraints
# ----------------------------------------------------------------------------

MODE_SDCS = $(foreach mode,$(VIEW_MODES),$(ROOT)/constraints/$(mode).sdc)

$(VIEW_WORK)/arrival_%.txt: $(FINAL_DB) $(VIEW_SOURCE) $(HANDOFF)/pma_rx_%.spef $(SRAM_LIB) $(MODE_SDCS) \
    $(VIEW_SCRIPTS)/measure_arrival.tcl
	for mode in $(VIEW_MODES); do \
	  $(call run,VIEW_DB=$(FINAL_DB) VIEW_LIBS="$(call corner_lib,$*)" VIEW_SPEF=$(HANDOFF)/pma_rx_$*.spef \
	    VIEW_SDC=$(ROOT)/constraints/$$mode.sdc VIEW_MODE=$$mode VIEW_OUT=$(VIEW_WORK)/arrival_$*_$$mode.txt \
	    $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/measure_arrival.tcl,$(VIEW_WORK)/arrival_$*_$$mode.log); \
	done
	cat $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/arrival_$*_$(mode).txt) > $@

ARRIVALS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/arrival_$(corner).txt)
WRITE_SDC    = cd $(ROOT) && python3 scripts/views/write_constraints.py --database $(VIEW_DB_NAME) \
                 $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(word 1,$(CORNER_$(corner))) $(VIEW_WORK)/arrival_$(corner).txt)

$(HANDOFF)/pma_rx_%.sdc: $(ROOT)/constraints/%.sdc $(ARRIVALS) $(HANDOFF)/pma_rx.v \
    $(VIEW_SCRIPTS)/write_constraints.py $(VIEW_SCRIPTS)/check_constraints.tcl
	$(WRITE_SDC) constraints/$*.sdc $(VIEW_WORK)/pma_rx_$*.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,VIEW_LIBS="$(call corner_lib,$(corner))" VIEW_CORNER=$(corner) \
	  VIEW_NETLIST=$(HANDOFF)/pma_rx.v VIEW_SDC=$(VIEW_WORK)/pma_rx_$*.sdc \
	  $(VIEW_STA) $(VIEW_SCRIPTS)/check_constraints.tcl,$(VIEW_WORK)/check_sdc_$*_$(corner).log);)
	mv $(VIEW_WORK)/pma_rx_$*.sdc $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The model's constraints are the functional ones without set_driving_cell
$(VIEW_WORK)/model_func.sdc: $(ROOT)/constraints/func.sdc $(ARRIVALS) $(VIEW_SCRIPTS)/write_constraints.py
	$(WRITE_SDC) --model constraints/func.sdc $@

$(HANDOFF)/pma_rx_%.lib: $(FINAL_DB) $(VIEW_SOURCE) $(HANDOFF)/pma_rx_%.spef $(VIEW_WORK)/model_func.sdc \
    $(HANDOFF)/pma_rx.v $(SRAM_LIB) $(VIEW_SCRIPTS)/write_timing_model.tcl $(VIEW_SCRIPTS)/finish_liberty.py \
    $(VIEW_SCRIPTS)/check_liberty.tcl
	$(call run,VIEW_DB=$(FINAL_DB) VIEW_LIBS="$(call corner_lib,$*)" VIEW_SPEF=$(HANDOFF)/pma_rx_$*.spef \
	  VIEW_SDC=$(VIEW_WORK)/model_func.sdc VIEW_CORNER=$* VIEW_OUT=$(VIEW_WORK)/model_$*.lib \
	  $(VIEW_OPENROAD) $(VIEW_SCRIPTS)/write_timing_model.tcl,$(VIEW_WORK)/model_$*.log)
	python3 $(VIEW_SCRIPTS)/finish_liberty.py $(VIEW_WORK)/model_$*.lib $(VIEW_WORK)/model_$*.lib.sram \
	  $(VIEW_WORK)/pma_rx_$*.lib --corner "$(call corner_text,$*)" --database $(VIEW_DB_NAME)
	$(call read_back,VIEW_LIBERTY=$(VIEW_WORK)/pma_rx_$*.lib VIEW_CORNER=$* VIEW_NETLIST=$(HANDOFF)/pma_rx.v \
	  $(VIEW_STA) $(VIEW_SCRIPTS)/check_liberty.tcl,$(VIEW_WORK)/check_lib_$*.log)
	mv $(VIEW_WORK)/pma_rx_$*.lib $@
