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
