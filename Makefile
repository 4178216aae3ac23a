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
else ifeq ($(LEVEL),anguilla_100)
LEVEL_SUFFIX   := _100
GRADE_RTL      := 1
CAPTURE_SCAN_TIMING := selected
# The sample input's hold cells come out while its setup is under the bus
# bar of 1.0 ns and a 0.1 ns margin for extraction, and while its hold at
# slow, as the ECO reads it, keeps 0.65 ns. The window at the pins read
# 0.44 ns less than that on din_valid (run R32).
ECO_INPUT_SETUP_AIM      := 1.1
ECO_TRIM_SLOW_HOLD_FLOOR := 0.65
else
$(error LEVEL must be anguilla, anguilla_lf, anguilla_eco, anguilla_lf_eco or anguilla_100)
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

# The core clock's period comes from the level's design file, and the
# functional constraints, the checks and the benches read it from here.
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
ifeq ($(CORE_PERIOD_NS),)
$(error $(DESIGN_JSON) gives no period for clk)
endif
export CORE_PERIOD_NS

# The sample capture registers' D and scan inputs are timed in both modes,
# except at the 100 MHz grade, where each mode times the input that scan_en
# selects (specification, section 12.4).
CAPTURE_SCAN_TIMING ?= both
export CAPTURE_SCAN_TIMING

# ----------------------------------------------------------------------------
# RTL of the ECO levels
# ----------------------------------------------------------------------------

# The ECO levels take the released RTL with the patches of eco/ applied to a
# copy, so that rtl/ stays as released. The 100 MHz grade takes release
# 2.1's RTL in a copy of its own, with the grade's patches of
# eco/speed_grade/ applied after the ECO's.
ECO_RTL_DIR     := build/eco/rtl
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_RTL_STAMP   := $(ECO_RTL_DIR)/.patched
GRADE_RTL_DIR   := build/rtl_100
GRADE_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard eco/speed_grade/*.patch))
GRADE_RTL_STAMP := $(GRADE_RTL_DIR)/.patched

# $(1) copy, $(2) patches in order
define patched_copy
rm -rf $(1)
mkdir -p $(dir $(1))
cp -r rtl $(1)
test -n "$(2)" || { echo "no patch for $(1)"; exit 1; }
for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch || exit 1; done
touch $(1)/.patched
endef

$(ECO_RTL_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv)
	$(call patched_copy,$(ECO_RTL_DIR),$(ECO_PATCHES))

$(GRADE_RTL_STAMP): $(GRADE_PATCHES) $(wildcard rtl/*.sv)
	$(call patched_copy,$(GRADE_RTL_DIR),$(GRADE_PATCHES))

$(ECO_RTL_DIR)/%.sv: $(ECO_RTL_STAMP)
	test -f $@

$(GRADE_RTL_DIR)/%.sv: $(GRADE_RTL_STAMP)
	test -f $@

.PHONY: eco-rtl grade-rtl
eco-rtl: $(ECO_RTL_STAMP)
grade-rtl: $(GRADE_RTL_STAMP)

# The RTL copy that the level reads, if any
LEVEL_RTL_STAMP = $(if $(ECO_START),$(ECO_RTL_STAMP),$(if $(GRADE_RTL),$(GRADE_RTL_STAMP)))

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/route.mk
include tools/eco.mk
include tools/handoff.mk
include tools/clocks.mk
include tools/proof.mk

.PHONY: ci ci-level model-test function early floorplan-check picture signoff signoff-level routed-picture \
        spare-table

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# LEVEL on the command line picks one level. Otherwise each part runs as a
# chain, its released level first and then its ECO level, which starts from
# the released level's layout, and the two chains run side by side with
# their lines marked by the level's name.
CHAINS = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),anguilla:anguilla_eco anguilla_lf:anguilla_lf_eco anguilla_100)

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

# The chains read the patched RTL copies, which are made once before them.
ci: model-test $(ECO_RTL_STAMP) $(GRADE_RTL_STAMP)
	$(call run_chains,ci-level)

ifneq ($(GRADE_RTL),)
# The grade's clock gates take scan_en, as at the ECO levels.
ci-level: function xprop-sim waiting-writes test-exit-reset spi-framing place equivalence early floorplan-check scan-sim
	$(MAKE) sce-trace SCE_TRACE_ODB=$(LAYOUT_DIR)/placed.odb
	$(MAKE) capture-check CAPTURE_DEF=$(LAYOUT_DIR)/placed.def
else ifeq ($(ECO_START),)
ci-level: function xprop-sim waiting-writes test-exit-reset spi-framing place equivalence early floorplan-check scan-sim
else
# The trace and the capture check take the placed ECO here, which their
# prerequisites must name on their own command line.
ci-level: function xprop-sim waiting-writes test-exit-reset spi-framing eco-connect-placed equivalence equivalence-start early \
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

function: $(LEVEL_RTL_STAMP)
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
# the proof of their start against the patched RTL, the scan_en arrival
# report and the changed nets' table. The 100 MHz grade adds the scan_en
# arrival report and the proofs of its capture register waivers on the
# routed chip. The base part's ECO level and the grade record the scan_en
# stuck-at-1 survivor at register level and run it in lockstep.
SIGNOFF_CHECKS = $(if $(filter anguilla,$(LEVEL)),equivalence-release) mutant-proof floorplan-check \
                 bus-slack bus-plan tap-latency duty-cycle port-margins tap-sim scan-sim xprop-sim handoff \
                 $(if $(filter anguilla_lf%,$(LEVEL)),spare-table) sce-trace capture-check \
                 test-exit-reset \
                 $(if $(ECO_START),equivalence-start scan-en-arrival eco-table) \
                 $(if $(GRADE_RTL),scan-en-arrival capture-timing-proof) \
                 $(if $(filter anguilla_eco anguilla_100,$(LEVEL)),mutant-scan-en scan-en-lockstep)

# Each part's levels run in turn, its released level first, beside the two
# parts' chains the grade runs alone, and at most two sign-off runs overlap
# (SIGNOFF_SLOTS), each on SIGNOFF_CORES (7) cores. The release run of 3.0
# took 138 minutes this way and up to 40.5 GB of the machine's 47.
signoff: $(ECO_RTL_STAMP) $(GRADE_RTL_STAMP)
	$(call run_chains,signoff-level)

# From a clean checkout to GDS, the full sign-off run, then the own checks
# on the routed chip and the hand-off views. Every check runs even when an
# earlier one fails.
signoff-level:
	$(MAKE) signoff-build; status=$$?; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check SCAN_DEF=$(LAYOUT_DIR)/final.def FLOORPLAN_DEF=$(LAYOUT_DIR)/final.def CAPTURE_PROOF_DEF=$(LAYOUT_DIR)/final.def \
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
