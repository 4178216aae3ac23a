# ============================================================================
# bus_slack.tcl  Routed stage slack of the planned long buses
# ============================================================================

# 10% of the core period, unless given
set margin [expr {[info exists ::env(BUS_MARGIN_NS)] ? $::env(BUS_MARGIN_NS) : 0.1 * $::env(CORE_PERIOD_NS)}]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(BUS_ODB)

# BUS_SPEF=placement times a placed database on estimated wires and ideal
# clocks, so that a level can be checked before it is routed.
if { $::env(BUS_SPEF) == "placement" } {
  read_sdc $::env(BUS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(BUS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BUS_SPEF)
}

# ----------------------------------------------------------------------------
# Bus stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bus_stages.tcl]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-28s %6s %6s %10s  %s" "bus stage" "from" "to" "slack (ns)" "verdict"]
foreach stage $stages {
  lassign $stage name from to
  if { [llength $from] == 0 || [llength $to] == 0 } {
    puts [format "%-28s %6d %6d %10s  FAIL (nothing matched)" $name [llength $from] [llength $to] "-"]
    incr failures
    continue
  }

  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    puts [format "%-28s %6d %6d %10s  FAIL (no timed path)" $name [llength $from] [llength $to] "-"]
    incr failures
    continue
  }

  set slack [get_property [lindex $ends 0] slack]
  set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%-28s %6d %6d %10.3f  %s" $name [llength $from] [llength $to] $slack $verdict]
}

puts [format "bus stages: %d failed, margin %.3f ns" $failures $margin]
if { $failures > 0 } {
  exit 1
}
exit 0
