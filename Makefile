# ============================================================================
# Makefile  Anguilla-DAS builds, checks and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The base part (anguilla) and the derivative (anguilla_lf) are built from
# the same sources, each with its own design file, configuration and folders.
LEVEL ?= anguilla

ifeq ($(LEVEL),anguilla)
DESIGN_JSON    := design.json
SYNTH_DIR      ?= build/synth
SIGNOFF_OUT    := build/signoff
else ifeq ($(LEVEL),anguilla_lf)
DESIGN_JSON    := design_lf.json
SYNTH_DIR      ?= build/synth_lf
SIGNOFF_OUT    := build/signoff_lf
else
$(error LEVEL must be anguilla or anguilla_lf)
endif

LAYOUT_DIR     ?= build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/route.mk
include tools/handoff.mk
include tools/clocks.mk

.PHONY: ci model-test function early floorplan-check picture signoff routed-picture

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function xprop-sim place equivalence early floorplan-check scan-sim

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
# FLOORPLAN_DEF=$(LAYOUT_DIR)/final.def holds the routed chip to it.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/placed.def
FLOORPLAN_BAD  = $(basename $(FLOORPLAN_DEF))_rotated_sram

floorplan-check: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF)
	sed -f tests/cases/placed_rotated_sram.sed $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD).def
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD).def > $(FLOORPLAN_BAD).log; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep -c '^FAIL' $(FLOORPLAN_BAD).log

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

# The run's name in the generated bus tables: the commit, unless given.
SIGNOFF_RUN_NAME ?= $(shell git rev-parse --short HEAD)

# From a clean checkout to GDS, the full sign-off run, then the own checks
# on the routed chip and the hand-off views. Every check runs even when an
# earlier one fails.
signoff:
	$(MAKE) signoff-build; status=$$?; \
	for check in equivalence-release mutant-proof floorplan-check bus-slack bus-plan tap-latency duty-cycle port-margins tap-sim scan-sim xprop-sim handoff; do \
	  $(MAKE) $$check SCAN_DEF=$(LAYOUT_DIR)/final.def FLOORPLAN_DEF=$(LAYOUT_DIR)/final.def \
	    BUS_RUN_NAME=$(SIGNOFF_RUN_NAME) || status=1; \
	done; \
	exit $$status

# KLayout draws the routed chip from the flow's GDS, before fill.
routed-picture: $(LAYOUT_DIR)/final.def
	klayout -zz -rd input_gds=$(LAYOUT_RESULTS)/6_final.gds -rd output_png=doc/figures/routed.png \
	  -rd size=700 -r flow/gds/picture.py
