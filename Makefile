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
else ifeq ($(LEVEL),anguilla_eco)
LEVEL_SUFFIX   := _eco
ECO_START      := anguilla
else ifeq ($(LEVEL),anguilla_lf_eco)
LEVEL_SUFFIX   := _lf_eco
ECO_START      := anguilla_lf
FILL_SECOND_PASSES := Metal2 Metal3
else
$(error LEVEL must be anguilla, anguilla_lf, anguilla_eco or anguilla_lf_eco)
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

# ----------------------------------------------------------------------------
# RTL of the ECO levels
# ----------------------------------------------------------------------------

# The ECO levels take the released RTL with the patches of eco/ applied to a
# copy, so that rtl/ stays as released.
ECO_RTL_DIR   := build/eco/rtl
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_RTL_STAMP := $(ECO_RTL_DIR)/.patched

$(ECO_RTL_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(dir $(ECO_RTL_DIR))
	cp -r rtl $(ECO_RTL_DIR)
	test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_RTL_DIR) -i $(CURDIR)/$$patch || exit 1; done
	touch $@

$(ECO_RTL_DIR)/%.sv: $(ECO_RTL_STAMP)
	test -f $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/route.mk
include tools/eco.mk
include tools/handoff.mk
include tools/clocks.mk

.PHONY: ci ci-level model-test function early floorplan-check picture signoff signoff-level routed-picture \
        spare-table

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# LEVEL on the command line picks one level. Otherwise each part runs as a
# chain, its released level first and then its ECO level, which starts from
# the released level's layout, and the two chains run side by side with
# their lines marked by the level's name.
CHAINS = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),anguilla:anguilla_eco anguilla_lf:anguilla_lf_eco)

# $(1) target run at each level of a chain
define run_chains
declare -A job; \
for chain in $(CHAINS); do \
  ( for level in $${chain//:/ }; do \
      ( set -o pipefail; $(MAKE) --no-print-directory LEVEL=$$level $(1) 2>&1 | sed -u "s/^/$$level: /" ) \
        && echo "$(1) level $$level passed" || { echo "$(1) level $$level FAILED"; exit 1; }; \
    done ) & \
  job[$$chain]=$$!; \
done; \
passed=0; failed=0; \
for chain in $(CHAINS); do \
  if wait $${job[$$chain]}; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$(1): $$passed chains passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Both chains read the patched RTL copy, which is made once before them.
ci: model-test $(ECO_RTL_STAMP)
	$(call run_chains,ci-level)

ifeq ($(ECO_START),)
ci-level: function xprop-sim waiting-writes test-exit-reset place equivalence early floorplan-check scan-sim
else
# The trace and the capture check take the placed ECO here, which their
# prerequisites must name on their own command line.
ci-level: function xprop-sim waiting-writes test-exit-reset eco-connect-placed equivalence equivalence-start early \
          floorplan-check scan-sim
	$(MAKE) sce-trace SCE_TRACE_ODB=$(LAYOUT_DIR)/placed.odb
	$(MAKE) capture-check CAPTURE_DEF=$(LAYOUT_DIR)/placed.def
endif

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 tests/model/test_chip.py
	python3 tests/model/test_formats.py

# ----------------------------------------------------------------------------
# RTL sign-off checks
# ----------------------------------------------------------------------------

function: $(if $(ECO_START),$(ECO_RTL_STAMP))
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

# The release's RTL is a golden of the base part alone. The ECO levels add
# the check of their start against release 2.0, the test enable trace and
# the scan_en arrival report.
SIGNOFF_CHECKS = $(if $(filter anguilla,$(LEVEL)),equivalence-release) mutant-proof floorplan-check \
                 bus-slack bus-plan tap-latency duty-cycle port-margins tap-sim scan-sim xprop-sim handoff \
                 $(if $(filter anguilla_lf%,$(LEVEL)),spare-table) sce-trace capture-check \
                 test-exit-reset $(if $(ECO_START),eco-start-check equivalence-start scan-en-arrival eco-table)

# Each part's levels run in turn, its released level first, and the two
# parts side by side, so that at most two whole sign-off runs overlap, each
# on SIGNOFF_CORES (7) cores. The release run of 2.1 took 121 minutes this
# way and up to 36 GB of the machine's 47.
signoff: $(ECO_RTL_STAMP)
	$(call run_chains,signoff-level)

# From a clean checkout to GDS, the full sign-off run, then the own checks
# on the routed chip and the hand-off views. Every check runs even when an
# earlier one fails.
signoff-level:
	$(MAKE) signoff-build; status=$$?; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check SCAN_DEF=$(LAYOUT_DIR)/final.def FLOORPLAN_DEF=$(LAYOUT_DIR)/final.def \
	    BUS_RUN_NAME=$(SIGNOFF_RUN_NAME) SPARE_RUN_NAME=$(SIGNOFF_RUN_NAME) ECO_RUN_NAME=$(SIGNOFF_RUN_NAME) \
	    || status=1; \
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
