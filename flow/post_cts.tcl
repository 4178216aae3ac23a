# ============================================================================
# post_cts.tcl  Constraints on the built tree, repair and legalization
# ============================================================================

source [file join $::env(FLOW_SOURCE_DIR) modes.tcl]
::load_functional_mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches and falling-edge registers
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_SOURCE_DIR) clock_balance.tcl]
::balance_gated_branches clk 0.05
estimate_parasitics -placement
::balance_falling_registers clk 0.05
::add_shift_mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The joint pass can leave hold misses in the shift mode, which a pass for
# hold alone then mends.
repair_timing_helper
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
