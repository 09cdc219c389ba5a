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

eco-src:
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)/tests
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(R12_SRC)/
	cp -r $(ROOT)/tests/cases $(R12_SRC)/tests/
	for part in $(R12_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(R12_SRC) < $(ROOT)/eco/$$part.patch || exit 1; \
	done
	cd $(R12_SRC) && python3 model/gen_vectors.py $(R12_CASES) --out tests/cases

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The frozen settings of flow/config.mk, on the patched files
R12_DESIGN := $(ROOT)/eco/design.json
R12_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R12_DESIGN))

eco-synth: sram-views
	rm -rf $(call VARIANT,r12)
	$(ORFS) FLOW_VARIANT=r12 VERILOG_FILES="$(addprefix $(ROOT)/,$(R12_FILES))" synth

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
