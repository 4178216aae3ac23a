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

picture: placed-picture
	mkdir -p doc/figures
	cp $(LAYOUT_DIR)/placed.png doc/figures/placed.png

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
