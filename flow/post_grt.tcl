# ============================================================================
# post_grt.tcl  Limits, hold and antennas on the global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock balance, limits and hold
# ----------------------------------------------------------------------------

# Gated branches are balanced again on the global routes, whose clock
# wires the placement estimate misses, before the repair.
source [file join $::env(FLOW_SOURCE_DIR) clock_balance.tcl]

# Sign-off extracts the slow corner with 12% more capacitance than the
# global routes foretell, so loads and slews keep a 20% margin. The flow's
# joint repair can also leave hold misses in the shift mode.
estimate_parasitics -global_routing
global_route -start_incremental
::balance_gated_branches clk 0.05
estimate_parasitics -global_routing
if { [env_var_exists_and_non_empty SRAM_CLOCK_SKEW_BUDGET] } {
  source [file join $::env(FLOW_SOURCE_DIR) clock_schedule.tcl]
}
repair_design -cap_margin 20 -slew_margin 20

# The 100 MHz grade places its SRAM clock schedule again on the global
# routes, twice: the repair after the first pass resizes the tree's buffers
# and moves its arrivals, so the second pass corrects the first. Each pass
# pulls late leaves down to the window's top, lifts the read registers'
# leaves up to it, gathers early read registers on later leaves and places
# the SRAMs' clocks within the budget below the latest register.
if { [env_var_exists_and_non_empty SRAM_CLOCK_SKEW_BUDGET] } {
  foreach pass {1 2} {
    ::pull_late_leaves clk RM_IHPSG13_1P_2048x64* 0.05 global_routing
    ::lift_read_leaves clk RM_IHPSG13_1P_2048x64* 0.05 0.1 global_routing
    ::gather_all_read_registers RM_IHPSG13_1P_2048x64* $::env(READ_REGISTER_REACH) global_routing
    ::schedule_sram_clocks clk RM_IHPSG13_1P_2048x64* $::env(SRAM_CLOCK_SKEW_BUDGET) global_routing
    estimate_parasitics -global_routing
    repair_design -cap_margin 20 -slew_margin 20
  }
}
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes are placed with a 30% margin on the ratios, so that the detailed
# routes, which differ from the global ones, still pass.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

report_worst_slack -max
report_worst_slack -min
