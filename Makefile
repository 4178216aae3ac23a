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
LEVEL_SUFFIX   :=
else ifeq ($(LEVEL),anguilla_lf)
LEVEL_SUFFIX   := _lf
# Channel 1 and the middle row leave 800 um windows short of Metal2 beside
# the state and energy SRAMs, so the fill adds smaller rectangles there.
FILL_SECOND_PASSES := Metal2 Metal3
else
$(error LEVEL must be anguilla or anguilla_lf)
endif

DESIGN_JSON    := design$(LEVEL_SUFFIX).json
SYNTH_DIR      ?= build/synth$(LEVEL_SUFFIX)
SIGNOFF_OUT    := build/signoff$(LEVEL_SUFFIX)
SIM_DIR        ?= build/dftsim$(LEVEL_SUFFIX)
HANDOFF_DIR    ?= build/handoff$(LEVEL_SUFFIX)
FIGURES        ?= doc/figures
LAYOUT_DIR     ?= build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

ifeq ($(wildcard $(DESIGN_JSON)),)
$(error level $(LEVEL) has no design file $(DESIGN_JSON))
endif

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/route.mk
include tools/handoff.mk
include tools/clocks.mk

.PHONY: ci ci-level model-test function early floorplan-check picture signoff signoff-level routed-picture \
        spare-table

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# LEVEL on the command line picks one level, and both are taken otherwise.
LEVELS = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),anguilla anguilla_lf)

# The levels run side by side, each in its own build, layout, simulation and
# sign-off folders, with their lines marked by the level's name.
ci: model-test
	declare -A job; \
	for level in $(LEVELS); do \
	  ( set -o pipefail; $(MAKE) --no-print-directory LEVEL=$$level ci-level 2>&1 | sed -u "s/^/$$level: /" ) & \
	  job[$$level]=$$!; \
	done; \
	passed=0; failed=0; \
	for level in $(LEVELS); do \
	  if wait $${job[$$level]}; then passed=$$((passed + 1)); echo "ci level $$level passed"; \
	  else failed=$$((failed + 1)); echo "ci level $$level FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-level: function xprop-sim waiting-writes place equivalence early floorplan-check scan-sim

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
FLOORPLAN_RUN  = python3 scripts/check_floorplan.py --config $(LAYOUT_CONFIG) --def

floorplan-check: $(FLOORPLAN_DEF) $(LAYOUT_CONFIG)
	$(FLOORPLAN_RUN) $(FLOORPLAN_DEF)
	sed -f tests/cases/placed_rotated_sram.sed $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD).def
	if cmp -s $(FLOORPLAN_DEF) $(FLOORPLAN_BAD).def; then echo "placed_rotated_sram.sed changes nothing"; exit 1; fi
	if $(FLOORPLAN_RUN) $(FLOORPLAN_BAD).def > $(FLOORPLAN_BAD).log; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep -c '^FAIL' $(FLOORPLAN_BAD).log

# The placed cells as dots in the colour of their unit, over the SRAMs and
# pads; the legend is in doc/specification.rst, section 5.2.
PICTURE_LEFS = $(foreach macro,$(SYNTH_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
               $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef sg13g2_stdcell.lef)

picture: $(LAYOUT_DIR)/placed.def
	mkdir -p $(FIGURES)
	python3 scripts/placement_map.py --def $(LAYOUT_DIR)/placed.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out $(FIGURES)/placed$(LEVEL_SUFFIX).png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The run's name in the generated bus tables: the commit, unless given.
SIGNOFF_RUN_NAME ?= $(shell git rev-parse --short HEAD)

# The release's RTL is a golden of the base part alone.
SIGNOFF_CHECKS = $(if $(filter anguilla,$(LEVEL)),equivalence-release) mutant-proof floorplan-check \
                 bus-slack bus-plan tap-latency duty-cycle port-margins tap-sim scan-sim xprop-sim handoff \
                 $(if $(filter anguilla_lf,$(LEVEL)),spare-table)

# The levels run one after the other, because whole sign-off runs must
# never overlap on this machine.
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level signoff-level || status=1; \
	done; \
	exit $$status

# From a clean checkout to GDS, the full sign-off run, then the own checks
# on the routed chip and the hand-off views. Every check runs even when an
# earlier one fails.
signoff-level:
	$(MAKE) signoff-build; status=$$?; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check SCAN_DEF=$(LAYOUT_DIR)/final.def FLOORPLAN_DEF=$(LAYOUT_DIR)/final.def \
	    BUS_RUN_NAME=$(SIGNOFF_RUN_NAME) SPARE_RUN_NAME=$(SIGNOFF_RUN_NAME) || status=1; \
	done; \
	exit $$status

# The derivative's spare cells, from the routed layout. The table is only
# written when every logic region holds spares.
SPARE_RUN_NAME ?= $(error SPARE_RUN_NAME must name the run, e.g. R23)
SPARE_TABLE    ?= doc/spares$(LEVEL_SUFFIX).rst

spare-table: $(LAYOUT_DIR)/final.def
	python3 scripts/spare_table.py --def $< --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --run $(SPARE_RUN_NAME) --command "make spare-table LEVEL=$(LEVEL) SPARE_RUN_NAME=$(SPARE_RUN_NAME)" \
	  --out $(SPARE_TABLE)

# KLayout draws the routed chip from the flow's GDS, before fill.
routed-picture: $(LAYOUT_DIR)/final.def
	mkdir -p $(FIGURES)
	klayout -zz -rd input_gds=$(LAYOUT_RESULTS)/6_final.gds -rd output_png=$(FIGURES)/routed$(LEVEL_SUFFIX).png \
	  -rd size=700 -r flow/gds/picture.py
