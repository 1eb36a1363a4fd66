# ==========================================================================
# xor.mk: GDS XOR below M1 and partition cells by unit
# ==========================================================================

.PHONY: gds-xor gds-xor-selftest cells-by-unit

XOR_DIR     ?= $(BUILD)/xor
XOR_THREADS ?= 4

# The SRAM abstracts have no layout, as in the GDS merge
gds_xor = $(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS) --allow-empty 'fake.*'

# --------------------------------------------------------------------------
# XOR of two revisions
# --------------------------------------------------------------------------

# make gds-xor XOR_A=revision_a.gds XOR_B=revision_b.gds XOR_TOP=npa_top
XOR_REPORT ?= $(XOR_DIR)/$(XOR_TOP)_xor.rpt

gds-xor:
	$(if $(and $(XOR_A),$(XOR_B),$(XOR_TOP)),,$(error gds-xor needs XOR_A, XOR_B and XOR_TOP))
	@mkdir -p $(dir $(XOR_REPORT))
	$(gds_xor) $(XOR_A) $(XOR_B) --top $(XOR_TOP) --report $(XOR_REPORT)

# --------------------------------------------------------------------------
# Self-test on a real layout
# --------------------------------------------------------------------------

# The XOR must pass a file against itself and fail, with exit code 1 and
# not 2, on a copy with one cell moved by a site and one resized.
XOR_SELFTEST_GDS ?= $(PART)/6_final.gds
XOR_SELFTEST_TOP ?= npa_part
XOR_PERTURBED    := $(XOR_DIR)/$(XOR_SELFTEST_TOP)_perturbed.gds

gds-xor-selftest:
	@test -f $(XOR_SELFTEST_GDS) || { echo "gds-xor-selftest: no layout $(XOR_SELFTEST_GDS)"; exit 1; }
	@mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) scripts/gds_perturb.py $(XOR_SELFTEST_GDS) $(XOR_PERTURBED) --top $(XOR_SELFTEST_TOP)
	$(gds_xor) $(XOR_SELFTEST_GDS) $(XOR_SELFTEST_GDS) --top $(XOR_SELFTEST_TOP) \
	    --report $(XOR_DIR)/selftest_same.rpt
	status=0; \
	$(gds_xor) $(XOR_SELFTEST_GDS) $(XOR_PERTURBED) --top $(XOR_SELFTEST_TOP) \
	    --report $(XOR_DIR)/selftest_perturbed.rpt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gds-xor-selftest: perturbed copy gave exit code $$status, not 1"; exit 1; fi
	@echo "gds-xor-selftest: PASS"

# --------------------------------------------------------------------------
# Partition cells by unit
# --------------------------------------------------------------------------

# Synthesis keeps the module hierarchy here but optimises across it, so
# the total matches the flow's netlist. The layout figures come from the
# routed partition, which this target does not rebuild.
UNITS_DIR    ?= $(BUILD)/units
UNITS_LAYOUT ?= $(PART)/6_final.def

cells-by-unit: private TOOL_THREADS := 4
cells-by-unit:
	@test -f $(UNITS_LAYOUT) || { echo "cells-by-unit: no routed partition $(UNITS_LAYOUT)"; exit 1; }
	@mkdir -p $(UNITS_DIR)/logs
	SYNTH_TOP=npa_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/npa_part_func.sdc SYNTH_UNITS=1 \
	SYNTH_OUTPUT=$(UNITS_DIR)/npa_part_units.v SYNTH_REPORTS=$(UNITS_DIR) \
	$(call synthesize,$(UNITS_DIR)/logs/synth_units.log)
	python3 scripts/cells_by_unit.py --netlist $(UNITS_DIR)/npa_part_units.v --layout $(UNITS_LAYOUT) \
	    --lef $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef --out $(UNITS_DIR)/cells_by_unit.txt
