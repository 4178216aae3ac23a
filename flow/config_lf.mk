# ============================================================================
# config_lf.mk  Layout settings for the anguilla_lf level
# ============================================================================

# The derivative takes every setting of the base part and changes only the
# names, the macros, the outline and the floorplan below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NAME      = anguilla_lf_chip
export DESIGN_NICKNAME  = anguilla_lf

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

SRAM_MACROS            += RM_IHPSG13_1P_1024x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core side, fixed at the derivative's RTL freeze from its netlist (26,691
# cells):
#
#   cells, flops at their scan size      527,043 um2
#   SRAMs  4 x 784.48 x 626.70         1,966,534 um2
#          2 x 416.64 x 336.46           280,365 um2
#          2 x 416.64 x 118.78            98,977 um2
#          2 x 784.48 x  64.36           100,978 um2
#   total                              2,973,898 um2
#   side   sqrt(2,973,898 / 0.52)          2,391 um
#
# On the site and row grid the core is 2391.36 x 2392.74 um (52.0%) and the
# die 3073.14 um a side.
export CORE_SIDE        = 2391

# proposal  fraction banks at the north end of the east column
# swapped   as the proposal, with the state and energy SRAMs swapped
export FLOORPLAN_VARIANT ?= proposal

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare cells for metal-only fixes join after global placement, ahead of
# repair and legalization.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)spares.tcl
