# ============================================================================
# config_100.mk  Layout settings for the anguilla_100 level
# ============================================================================

# The 100 MHz grade takes every setting of the base part, its outline and
# floorplan included, and changes only the names and the clock work below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NICKNAME  = anguilla_100

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The 2048x64 SRAMs' read registers are held beside their data outputs.
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)floorplan_100.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The 2048x64 SRAMs' clocks are scheduled ahead of their read registers,
# at most 0.55 ns ahead of the latest rising-edge register in the timer's
# terms, which leaves 0.05 ns of the 0.6 ns skew target to routing. A read
# register clocked early moves to a later leaf of its SRAM's read registers
# within 150 um. out_clk_q, which the tree check counts from the pad's
# later falling edge, goes 0.25 ns ahead of the rising-edge median in the
# timer's terms (run R29). The timing ECO judges the schedule on the
# extracted tree at slow against 0.58 ns in the timer's terms, which read
# the skew about 0.03 ns wider than the tree check (run R33: 0.762 against
# 0.732 ns), and delays an SRAM clock that lies before it.
export SRAM_CLOCK_SKEW_BUDGET = 0.55
export READ_REGISTER_REACH    = 150
export FALLING_CLOCK_ADVANCE  = 0.25
export ECO_CLOCK_SKEW_LIMIT   = 0.58

# Each mode times only the capture registers' input that scan_en selects,
# so the shift padding goes on their scan input branch alone.
export CAPTURE_SCAN_TIMING = selected
