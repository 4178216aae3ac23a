# ============================================================================
# mode_timing.tcl  Placed timing and constraint checks of one mode
# ============================================================================

set mode $::env(TIMING_MODE)
set sdc $::env(TIMING_SDC)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the constraints are read fails the mode, so a
# constraint that matches nothing cannot pass unseen.
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if { $sdc_warnings > 0 } {
  utl::error FLW 951 "$sdc_warnings warnings while reading [file tail $sdc] in $mode."
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] setup_check.tcl]
set findings [::untimed_findings]
foreach finding $findings {
  utl::warn FLW 952 "The $mode constraints: $finding"
}
if { [llength $findings] > 0 } {
  utl::error FLW 953 "[llength $findings] untimed endpoints or clocks in $mode."
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) "placed_timing_$mode.rpt"]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report
report_tns >> $report
report_wns >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "Placed timing %-5s  worst slack %8.3f ns  TNS %10.3f ns" $mode $wns $tns]
