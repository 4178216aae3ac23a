# ============================================================================
# duty_cycle.tcl  Half-cycle transfers and host port at a clk duty cycle
# ============================================================================

# Each run times one mode and corner with the clk waveform set to the duty
# cycle given in percent and the constraints' duty-cycle latency taken out,
# or, with "model", with the constraints as they stand. The paths judged are those that start or end on a falling-edge
# register or a latch of clk, and the host port against out_clk.
set corner $::env(DUTY_CORNER)
set mode   $::env(DUTY_MODE)
set duty   $::env(DUTY_CYCLE)
set sdc    $::env(DUTY_SDC)
set report $::env(DUTY_REPORT)

set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DUTY_ODB)

# ----------------------------------------------------------------------------
# Constraints at the duty cycle
# ----------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel
if { $duty != "model" } {
  set pattern {create_clock -name clk -period (\$[a-z_]+) \[get_ports clk\]}
  set replacement "create_clock -name clk -period \\1 -waveform \[list 0 \[expr {\\1 * $duty / 100.0}\]\] \[get_ports clk\]"
  if { [regsub $pattern $text $replacement text] != 1 } {
    puts "duty cycle: no create_clock of clk in [file tail $sdc]"
    exit 1
  }
  if { [regsub -all -line {^set_clock_latency -source .*$} $text {} text] == 0 } {
    puts "duty cycle: no duty-cycle model in [file tail $sdc] to replace"
    exit 1
  }
}
set scratch [file join [file dirname $report] "duty_${mode}_${corner}_${duty}.sdc"]
set channel [open $scratch w]
puts $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $scratch
set_propagated_clock [all_clocks]
read_spef $::env(DUTY_SPEF)

# ----------------------------------------------------------------------------
# Paths between the edges of clk
# ----------------------------------------------------------------------------

set falling [all_registers -fall_clock [get_clocks clk] -edge_triggered -cells]
set latches [all_registers -clock [get_clocks clk] -level_sensitive -cells]
set half_cycle [concat $falling $latches]
if { [llength $half_cycle] == 0 } {
  puts "duty cycle: no falling-edge register or latch on clk in $mode"
  exit 1
}

proc worst { delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $report w]
set results {}
foreach {group options} [list \
    "into half-cycle" [list -to $half_cycle] \
    "from half-cycle" [list -from $half_cycle]] {
  foreach delay {max min} {
    set slack [worst $delay {*}$options]
    lappend results $group $delay $slack
  }
}
if { $mode == "func" } {
  set host [get_ports {out_data[*] out_valid out_type alarm}]
  foreach delay {max min} {
    lappend results "host port" $delay [worst $delay -to $host]
  }
}

set failures 0
puts $out [format "duty cycle %s  mode %s  corner %s  half-cycle cells %d" $duty $mode $corner [llength $half_cycle]]
foreach {group delay slack} $results {
  set check [expr {$delay == "max" ? "setup" : "hold"}]
  if { $slack == {} } {
    puts $out [format "%-16s %-5s  no path" $group $check]
    incr failures
  } else {
    set verdict [expr {$slack >= 0.0 ? "pass" : "FAIL"}]
    if { $verdict == "FAIL" } {
      incr failures
    }
    puts $out [format "%-16s %-5s  %8.3f ns  %s" $group $check $slack $verdict]
  }
}
close $out

set channel [open $report]
puts -nonewline [read $channel]
close $channel
if { $failures > 0 } {
  exit 1
}
