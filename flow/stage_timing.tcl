# ============================================================================
# stage_timing.tcl  Setup and hold of one stage, mode and corner
# ============================================================================

set stage   $::env(TIMING_STAGE)
set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set wires   $::env(TIMING_PARASITICS)

# One corner a session, as sign-off times them, so that a generated clock
# takes no latency from the other corner.
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TIMING_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if { $wires == "extracted" } {
  source [file join [file dirname [info script]] parasitics.tcl]
  read_spef [::write_corner_spefs [file join $::env(RESULTS_DIR) $stage] $corner]
} else {
  estimate_parasitics -$wires
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) "timing_${stage}_${mode}_${corner}.rpt"]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set line [format "Stage timing %-6s %-5s %-4s  setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $line
set summary [open [file join $::env(REPORTS_DIR) stage_timing.txt] a]
puts $summary $line
close $summary
