# ============================================================================
# route.mk  Clock tree, routing and chip GDS with laypnr
# ============================================================================

ROUTE_CORES      ?= 8
ROUTE_MAKE        = $(LAYOUT_MAKE) NUM_CORES=$(ROUTE_CORES)
ROUTE_RUN         = $(LAYOUT_MAKE) run
KLAYOUT_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYOUT_GDS       ?= $(LAYOUT_DIR)/$(LEVEL).gds
SIGNOFF_FULL_OUT ?= $(SIGNOFF_OUT)/full

CTS_HOOKS         = flow/clock_trunk.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/clock_schedule.tcl flow/modes.tcl
ROUTE_HOOKS       = flow/route.tcl flow/post_grt.tcl flow/clock_balance.tcl flow/clock_schedule.tcl flow/modes.tcl
DETAIL_HOOKS      = flow/fill_cells.tcl
ECO_HOOKS         = flow/eco.tcl flow/modes.tcl flow/parasitics.tcl

.PHONY: route cts grt detail-route eco finish gds clock-tree-check signoff-build

# ----------------------------------------------------------------------------
# Stage timing
# ----------------------------------------------------------------------------

# $(1) stage, $(2) database in the results, $(3) parasitics: placement,
# global_routing or extracted
define stage_timing
for mode in func shift; do \
  sdc=$(abspath $(LAYOUT_SDC)); [ $$mode = shift ] && sdc=$(abspath $(LAYOUT_SHIFT_SDC)); \
  for corner in slow fast; do \
    $(ROUTE_RUN) RUN_SCRIPT=$(abspath flow/stage_timing.tcl) RUN_LOG_NAME_STEM=timing_$(1)_$${mode}_$${corner} \
      TIMING_STAGE=$(1) TIMING_ODB=$(LAYOUT_RESULTS)/$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
      TIMING_SDC=$$sdc TIMING_PARASITICS=$(3) || exit 1; \
  done; \
done
cp $(LAYOUT_REPORTS)/stage_timing.txt $(LAYOUT_DIR)/stage_timing.txt
endef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_DIR)/placed.odb $(CTS_HOOKS) $(LAYOUT_CONFIG)
	rm -f $(LAYOUT_REPORTS)/stage_timing.txt
	$(ROUTE_MAKE) do-4_1_cts do-4_cts
	$(call stage_timing,cts,4_cts.odb,placement)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

grt: $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(ROUTE_MAKE) do-5_1_grt
	$(call stage_timing,grt,5_1_grt.odb,global_routing)

# The filled routed database goes to the timing ECO, whose result becomes
# 5_route.odb for the final stage.
detail-route: $(LAYOUT_RESULTS)/5_3_fillcell.odb

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(DETAIL_HOOKS)
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# ECO_HOLD_MARGIN on the command line replaces the flow's hold margin into
# the SRAM inputs. The ECO fails without writing 5_4_eco.odb if a miss or
# a routing violation remains after ECO_ROUNDS rounds. Hold delay cells
# come out of paths from ECO_SAMPLE_PORTS while setup at slow is under
# ECO_INPUT_SETUP_AIM (the bus plan's margin) and hold at fast keeps
# ECO_TRIM_GUARD over the hold margin for the rerouted wire, and hold at
# slow at or above ECO_TRIM_SLOW_HOLD_FLOOR where a level gives it.
ECO_REPORT          ?= $(LAYOUT_DIR)/eco.rpt
ECO_HOLD_MARGIN     ?=
ECO_ROUNDS          ?= 3
ECO_SAMPLE_PORTS    ?= din[*] din_valid pulse_start
ECO_INPUT_SETUP_AIM ?= 1.143
ECO_TRIM_GUARD      ?= 0.05
ECO_TRIM_SLOW_HOLD_FLOOR ?=

eco: $(LAYOUT_RESULTS)/5_4_eco.odb

$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(ECO_HOOKS)
	$(ROUTE_RUN) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$< ECO_OUTPUT=$@ ECO_REPORT=$(abspath $(ECO_REPORT)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SAMPLE_PORTS="$(ECO_SAMPLE_PORTS)" \
	  ECO_INPUT_SETUP_AIM=$(ECO_INPUT_SETUP_AIM) ECO_TRIM_GUARD=$(ECO_TRIM_GUARD) \
	  $(if $(ECO_TRIM_SLOW_HOLD_FLOOR),ECO_TRIM_SLOW_HOLD_FLOOR=$(ECO_TRIM_SLOW_HOLD_FLOOR))
	$(call stage_timing,eco,5_4_eco.odb,extracted)

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

finish: $(LAYOUT_DIR)/final.def

# The ECO levels take their final database from tools/eco.mk.
ifeq ($(ECO_START),)
$(LAYOUT_DIR)/final.def: $(LAYOUT_RESULTS)/5_4_eco.odb flow/final.tcl
	cp $< $(LAYOUT_RESULTS)/5_route.odb
	$(ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	$(call stage_timing,route,6_final.odb,extracted)
endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The flow's merge, then the kit's seal ring around the die and the own
# tiled fill inside it.
route gds: $(LAYOUT_GDS)

$(LAYOUT_GDS): $(LAYOUT_DIR)/final.def flow/gds/fill.py
	$(ROUTE_MAKE) do-gds
	die=$$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {printf "%.3f", $$7 / units; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd input=$(LAYOUT_RESULTS)/6_final.gds \
	  -rd output=$(LAYOUT_RESULTS)/6_sealed.gds -rd width=$$die -rd height=$$die
	set -o pipefail; python3 flow/gds/fill.py --input $(LAYOUT_RESULTS)/6_sealed.gds --output $@ \
	  --threads $(ROUTE_CORES) $(addprefix --second-pass ,$(FILL_SECOND_PASSES)) | tee $(LAYOUT_DIR)/fill.log

# ----------------------------------------------------------------------------
# Clock tree check
# ----------------------------------------------------------------------------

# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT on the command line tighten
# the limits of 3.5 ns and 0.6 ns.
clock-tree-check: $(LAYOUT_DIR)/final.def
	status=0; \
	for corner in slow typ fast; do \
	  $(ROUTE_RUN) RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DEF=$(abspath $<) \
	    CLOCK_TREE_REPORT=$(abspath $(LAYOUT_DIR))/clock_tree_$$corner.rpt || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off build
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. The clock
# tree check runs whatever the sign-off verdict, and the target fails if
# either failed. SIGNOFF_CORES (7) pins the sign-off run's cores. A run
# takes up to 18 GB of the machine's 47, so the three chains of make
# signoff run at most SIGNOFF_SLOTS (2) sign-off runs at once, each holding
# one of the slot lock files in build/ while the others wait, and the two
# runs share the machine's 15 cores.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_SLOTS ?= 2

# An ECO level takes its start as built, checks it against release 2.0
# and stops on a difference, before its own steps.
signoff-build:
ifeq ($(ECO_START),)
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) route
else
	$(MAKE) eco-start
	$(MAKE) synth
	$(MAKE) route
endif
	status=0; \
	while :; do \
	  for slot in $$(seq 1 $(SIGNOFF_SLOTS)); do \
	    flock -n -E 75 build/.signoff_slot_$$slot \
	      signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_FULL_OUT) $(SIGNOFF_FLAGS); \
	    code=$$?; \
	    [ $$code -ne 75 ] && break 2; \
	  done; \
	  sleep 20; \
	done; \
	[ $$code -eq 0 ] || status=1; \
	$(MAKE) clock-tree-check || status=1; \
	exit $$status
