# ============================================================================
# layout.mk  Floorplan and placement with laypnr
# ============================================================================

LAYOUT_DIR       ?= build/$(LEVEL)
LAYOUT_NETLIST   ?= $(SYNTH_NETLIST)
LAYOUT_SDC       ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_CORES     ?= 4

# The design file names the flow's settings, whose nickname names the
# flow's results folder.
LAYOUT_CONFIG    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["config"])')
LAYOUT_NICKNAME  := $(or $(shell sed -n -E 's/^ *(export +)?DESIGN_NICKNAME *[:?]?= *([^ ]+).*/\2/p' $(LAYOUT_CONFIG) 2>/dev/null),$(LEVEL))

LAYOUT_WORK      = $(abspath $(LAYOUT_DIR))/flow
LAYOUT_RESULTS   = $(LAYOUT_WORK)/results/ihp-sg13g2/$(LAYOUT_NICKNAME)/base
LAYOUT_REPORTS   = $(LAYOUT_WORK)/reports/ihp-sg13g2/$(LAYOUT_NICKNAME)/base
LAYOUT_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
                   WORK_HOME=$(LAYOUT_WORK) \
                   OPENROAD_EXE=/usr/local/bin/laypnr \
                   NUM_CORES=$(LAYOUT_CORES) \
                   SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
                   SDC_FILE=$(abspath $(LAYOUT_SDC))

.PHONY: place placed-picture

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The netlist and constraints are copied in as the synthesis step's results,
# and -o keeps the flow from running its own synthesis.
place: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_CONFIG)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc place
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_placed.tcl) RUN_LOG_NAME_STEM=3_6_write_placed \
	  PLACED_ODB=$(LAYOUT_RESULTS)/3_place.odb PLACED_DEF=$(abspath $(LAYOUT_DIR))/placed.def
	cp $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/placed.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) RUN_LOG_NAME_STEM=3_7_timing_func \
	  TIMING_MODE=func TIMING_SDC=$(abspath $(LAYOUT_SDC)) TIMING_ODB=$(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) RUN_LOG_NAME_STEM=3_7_timing_shift \
	  TIMING_MODE=shift TIMING_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) TIMING_ODB=$(LAYOUT_RESULTS)/3_place.odb
	cp $(LAYOUT_REPORTS)/placed_timing_*.rpt $(LAYOUT_DIR)/

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The picture is drawn by OpenROAD, since the placer draws none.
placed-picture: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/placed_picture.tcl) RUN_LOG_NAME_STEM=3_8_picture \
	  PLACED_DEF=$(abspath $<) PLACED_PNG=$(abspath $(LAYOUT_DIR))/placed.png
