# ============================================================================
# config.mk  Layout settings for the anguilla level
# ============================================================================

FLOW_SOURCE             := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_VIEWS              := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME      = anguilla_chip
export DESIGN_NICKNAME  = anguilla
export PLATFORM         = ihp-sg13g2

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(error SYNTH_NETLIST_FILES must name the synthesized netlist)
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(FLOW_SOURCE)../constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every SRAM view comes from the kit's SRAM library. The flow platform lacks
# the 256x32 macro, and its Liberty of the other two gives the data outputs
# a capacitance limit in the wrong unit.
SRAM_MACROS             = RM_IHPSG13_1P_2048x64_c2_bm_bist \
                          RM_IHPSG13_1P_256x32_c2_bm_bist \
                          RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)

# Setup is judged at the slow corner, so placement times against it alone.
export LIB_FILES        = $(SLOW_LIB_FILES)

# Pad cells must never serve as buffers.
export DONT_USE_CELLS   += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was derived from the netlist at 52% (flops at their scan
# size) until RTL freeze, and is now frozen: a 2253 um side gives a core of
# 2253.12 x 2256.66 um on the site and row grid.
export CORE_TARGET_UTILIZATION = 0.52
export CORE_SIDE        = 2253
export CORE_RING_SPACE  = 17
export PRE_FLOORPLAN_TCL  = $(FLOW_SOURCE)outline.tcl
export FOOTPRINT_TCL      = $(FLOW_SOURCE)pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)floorplan.tcl
export TAPCELL_TCL      = $(FLOW_SOURCE)rows.tcl
export PDN_TCL          = $(FLOW_SOURCE)pdn.tcl

export MACRO_HALO       = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Every port ends on its pad cell, so none gets a buffer.
export DONT_BUFFER_PORTS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)place_checks.tcl

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Placement times at the slow corner alone. From the clock tree on, setup
# and hold are repaired at the slow and fast corners together.
ifneq ($(filter do-4% do-5% do-6% cts grt route finish,$(MAKECMDGOALS)),)
export CORNERS          = slow fast
endif

# The flow drops SDC_FILE after placement, so the hooks take the
# constraints of both modes under names of their own.
export FLOW_SOURCE_DIR  = $(FLOW_SOURCE)
export FLOW_SDC         = $(FLOW_SOURCE)../constraints/func.sdc
export FLOW_SHIFT_SDC   = $(FLOW_SOURCE)../constraints/shift.sdc

# The sample capture registers' D and scan inputs are timed in both modes.
export CAPTURE_SCAN_TIMING ?= both

# Liberty limits every fanout to 8, clock nets too, so leaf clusters hold at
# most 8 sinks. The skew bound keeps the tree builder from trading skew for
# slack.
export CTS_ARGS         = -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                          -max_skew 0.3 -repair_clock_nets -apply_ndr root_only
export PRE_CTS_TCL      = $(FLOW_SOURCE)clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_SOURCE)post_cts.tcl

# SRAM inputs need about 1 ns of hold at the slow corner, so hold is
# repaired with a margin.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SOURCE)route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SOURCE)fill_cells.tcl

# Decap cells break Metal1 spacing next to some cells, so the rows are
# filled with plain fillers alone.
export FILL_CELLS       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)final.tcl
