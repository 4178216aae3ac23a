# ============================================================================
# Makefile  Anguilla-DAS builds, checks and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/anguilla.toml
SIGNOFF_OUT    := build/signoff

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/route.mk
include tools/handoff.mk

.PHONY: ci model-test function early floorplan-check picture signoff routed-picture

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function xprop-sim place eqcheck early floorplan-check scan-sim

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 tests/model/test_chip.py
	python3 tests/model/test_formats.py

# ----------------------------------------------------------------------------
# RTL sign-off checks
# ----------------------------------------------------------------------------

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

early: $(LAYOUT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# The check must also reject a copy with a turned SRAM and cut chains.
floorplan-check: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def
	sed -f tests/cases/placed_rotated_sram.sed $(LAYOUT_DIR)/placed.def > $(LAYOUT_DIR)/rotated_sram.def
	if python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/rotated_sram.def > $(LAYOUT_DIR)/rotated_sram.log; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi

# The placed cells as dots in the colour of their unit, over the SRAMs and
# pads; the legend is in doc/specification.rst, section 5.2.
PICTURE_LEFS = $(foreach m,2048x64 256x32 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef) \
               $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef sg13g2_stdcell.lef)

picture: $(LAYOUT_DIR)/placed.def
	mkdir -p doc/figures
	python3 scripts/placement_map.py --def $(LAYOUT_DIR)/placed.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/figures/placed.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From a clean checkout to GDS, the full sign-off run, then the own checks
# on the routed chip. Every check runs even when an earlier one fails.
signoff:
	$(MAKE) signoff-build; status=$$?; \
	for check in bus-slack tap-latency scan-sim xprop-sim; do \
	  $(MAKE) $$check SCAN_DEF=$(LAYOUT_DIR)/final.def || status=1; \
	done; \
	exit $$status

# KLayout draws the routed chip from the flow's GDS, before fill.
routed-picture: $(LAYOUT_DIR)/final.def
	klayout -zz -rd input_gds=$(LAYOUT_RESULTS)/6_final.gds -rd output_png=doc/figures/routed.png \
	  -rd size=700 -r flow/gds/picture.py
