# ============================================================================
# tap_latency.tcl  Pad-to-pad tap latency from the routed timing
# ============================================================================

# A tap word launches at edge k+8 of clk, k being the cycle in which its
# channel's last raw sample is at the pins. It is settled at the output pads
# 8 periods plus the launch path's arrival after edge k, and the sample was
# at the input pads from 1.0 ns after edge k at the earliest. The interval
# must not exceed nine periods.
set corner    $::env(TAP_CORNER)
set period    $::env(CORE_PERIOD_NS)
set input_min 1.0
set limit     [expr {[info exists ::env(TAP_LIMIT_NS)] ? $::env(TAP_LIMIT_NS) : 9 * $period}]

set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TAP_ODB)

# TAP_SPEF=placement times a placed database on estimated wires and ideal
# clocks, so that a level can be checked before it is routed.
if { $::env(TAP_SPEF) == "placement" } {
  read_sdc $::env(TAP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(TAP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TAP_SPEF)
}

# ----------------------------------------------------------------------------
# Launch paths of the host port
# ----------------------------------------------------------------------------

set ports [get_ports {out_data* out_valid out_type}]
if { [llength $ports] != 18 } {
  puts "tap latency: expected 18 word pins, found [llength $ports]"
  exit 1
}

set failures 0
set worst 0.0
foreach port $ports {
  set name [get_full_name $port]
  set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts [format "%-14s no timed path" $name]
    incr failures
    continue
  }
  set last [lindex [get_property [lindex $ends 0] points] end]
  set arrival [get_property $last arrival]
  set latency [expr {8 * $period + $arrival - $input_min}]
  set worst [expr {max($worst, $latency)}]
  set verdict [expr {$latency <= $limit ? "pass" : "FAIL"}]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%-14s arrival %7.3f ns  pad to pad %8.3f ns  %s" $name $arrival $latency $verdict]
}

puts [format "tap latency %s: worst %.3f ns against %.3f ns, %d failed" $corner $worst $limit $failures]
if { $failures > 0 } {
  exit 1
}
exit 0
