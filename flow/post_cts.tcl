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

# The 100 MHz grade gathers the read registers of its 2048x64 SRAMs on
# late leaves, pulls out_clk_q in and schedules the SRAMs' clocks ahead of
# their read registers.
if { [env_var_exists_and_non_empty SRAM_CLOCK_SKEW_BUDGET] } {
  source [file join $::env(FLOW_SOURCE_DIR) clock_schedule.tcl]
  ::release_read_bands
  estimate_parasitics -placement
  ::gather_all_read_registers RM_IHPSG13_1P_2048x64* $::env(READ_REGISTER_REACH) placement
  ::advance_falling_registers clk $::env(FALLING_CLOCK_ADVANCE)
  estimate_parasitics -placement
  ::schedule_sram_clocks clk RM_IHPSG13_1P_2048x64* $::env(SRAM_CLOCK_SKEW_BUDGET)
}
::add_shift_mode
estimate_parasitics -placement

# Where each mode times only the capture registers' input that scan_en
# selects, the scan inputs that din drives get delay cells of their own
# until their hold in shift (din from 0 ns) has 0.25 ns at the fast corner.
# The repair would otherwise pad the net that they share with the D pins,
# whose functional setup then loses the margin.
if { $::env(CAPTURE_SCAN_TIMING) == "selected" } {
  set delay_cells 0
  foreach pin [get_pins u_core/u_capture/din_q*/SCD] {
    for { set count 0 } { $count < 8 && [get_property $pin slack_min] < 0.25 } { incr count } {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -buffer_name capture_scan_delay -net_name capture_scan_delay
      estimate_parasitics -placement
      incr delay_cells
    }
  }
  utl::info FLW 957 "$delay_cells delay cells on the capture registers' scan inputs."
}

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
