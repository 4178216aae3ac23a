# ============================================================================
# eco.tcl  Timing ECO on the routed and filled database
# ============================================================================

set start_time   [clock seconds]
set input_odb    $::env(ECO_INPUT)
set output_odb   $::env(ECO_OUTPUT)
set report_file  $::env(ECO_REPORT)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set max_rounds   $::env(ECO_ROUNDS)

# ECO_HOLD_MARGIN replaces the flow's hold margin for a trial
if { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) != "" } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# ----------------------------------------------------------------------------
# Libraries, database and modes
# ----------------------------------------------------------------------------

# Each corner is a scene of its own, and the shift mode adds one scene a
# corner, as in the flow's repair after the clock tree. With both corners
# loaded a generated clock can take latency from the other corner, so the
# result is timed again one corner a session after this step.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $input_odb

source [file join $::env(FLOW_SOURCE_DIR) modes.tcl]
::load_functional_mode
::add_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input"]
set sram_names [dict create]
foreach pin $sram_inputs {
  dict set sram_names [get_full_name $pin] 1
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Late timing takes the slow corner's parasitics and early timing the fast
# corner's, in every scene, so that setup at slow and hold at fast are
# judged on what sign-off extracts and the other two sides conservatively.
source [file join $::env(FLOW_SOURCE_DIR) parasitics.tcl]

proc ::extract_routed { spef } {
  lassign [::write_corner_spefs [file rootname $spef] {slow fast}] slow_spef fast_spef
  read_spef -max $slow_spef
  read_spef -min $fast_spef
}

proc ::scene_corner { scene } {
  return [expr {[string match *slow [get_name $scene]] ? "slow" : "fast"}]
}

proc ::fast_scenes { } {
  set names {}
  foreach scene [sta::scenes] {
    if { [::scene_corner $scene] == "fast" } {
      lappend names [get_name $scene]
    }
  }
  return $names
}

# Worst slack into one pin over the given scenes, in ns
proc ::pin_slack { pin path_delay scenes } {
  set worst 1e30
  foreach end [find_timing_paths -to $pin -path_delay $path_delay -scenes $scenes] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc ::slack_text { slack } {
  if { $slack > 1e29 } {
    return "-"
  }
  return [format %.3f $slack]
}

# One line a scene: worst and total negative slack of setup and hold
proc ::scene_table { } {
  set lines [list [format "  %-6s %-5s %10s %10s %10s %10s" \
    mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach scene [sta::scenes] {
    lappend lines [format "  %-6s %-5s %10.3f %10.3f %10.3f %10.3f" \
      [sta::scene_mode_name $scene] [::scene_corner $scene] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  return $lines
}

# Setup and hold violations at every scene and SRAM input hold under the
# margin at the fast corner, as {kind pin mode corner slack} sorted by slack
proc ::find_misses { sram_inputs hold_margin } {
  set misses {}
  foreach scene [sta::scenes] {
    set name [get_name $scene]
    set mode [sta::scene_mode_name $scene]
    set corner [::scene_corner $scene]
    foreach {kind path_delay} {setup max hold min} {
      foreach end [find_timing_paths -path_delay $path_delay -scenes $name -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend misses [list $kind [get_full_name [$end pin]] $mode $corner \
          [get_property $end slack]]
      }
    }
    if { $corner == "fast" } {
      foreach end [find_timing_paths -path_delay min -to $sram_inputs -scenes $name \
                     -slack_min 0 -slack_max $hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend misses [list sram [get_full_name [$end pin]] $mode $corner \
          [get_property $end slack]]
      }
    }
  }
  return [lsort -real -index 4 $misses]
}

proc ::miss_lines { misses } {
  set lines {}
  foreach miss $misses {
    lassign $miss kind pin mode corner slack
    lappend lines [format "  %-5s %-6s %-5s %8.3f  %s" $kind $mode $corner $slack $pin]
  }
  if { [llength $misses] == 0 } {
    lappend lines "  none"
  }
  return $lines
}

# The whole die is checked again. A report with lines but no markers
# still counts as a violation.
proc ::route_violations { report } {
  drt::check_drc -output_file $report
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if { [$category getName] == "DRC" } {
      set count [$category getMarkerCount]
    }
  }
  if { ![file exists $report] } {
    return 1
  }
  return [expr {max($count, [file size $report] > 0)}]
}

proc ::load_names { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend names [string map {\\/ /} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return [join $names " "]
}

proc ::write_report { file lines } {
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

set spef_stem [file rootname $output_odb]
::extract_routed ${spef_stem}_before.spef

set report [list "ECO on [file tail $input_odb]" \
  [format "Hold margin into SRAM inputs at the fast corner %.3f ns, setup repair aims at %.3f ns" \
    $hold_margin $setup_margin] \
  "" "Slack before (ns)" {*}[::scene_table] ""]
set misses [::find_misses $sram_inputs $hold_margin]
set first_misses $misses
lappend report "Violations and SRAM input hold under the margin before" \
  {*}[::miss_lines $misses] ""

if { [llength $misses] == 0 } {
  lappend report "Nothing to repair: the database is written unchanged." "" "Result: PASS"
  ::write_report $report_file $report
  file copy -force $input_odb $output_odb
  puts [join $report "\n"]
  exit 0
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

set masters {}
set places {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Delay cells from least to most delay. Each pin gets the first that lifts
# its hold to the aim without taking setup under its margin. SRAM inputs aim
# at the hold margin, other endpoints at zero.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set fast [::fast_scenes]
set all_scenes [lmap scene [sta::scenes] { get_name $scene }]
set drc_report [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
set rerouted {}
set drc_count 0
set antenna_count 0
set round 0

while { [llength $misses] > 0 && $round < $max_rounds } {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  remove_fillers

  # Hold at every endpoint that misses, and at SRAM inputs under the margin
  set hold_pins {}
  set setup_miss 0
  foreach miss $misses {
    lassign $miss kind pin
    if { $kind == "setup" } {
      set setup_miss 1
    } elseif { $pin ni $hold_pins } {
      lappend hold_pins $pin
    }
  }
  foreach pin_name $hold_pins {
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set is_sram [dict exists $sram_names $pin_name]
    set aim [expr {$is_sram ? $hold_margin : 0.0}]
    set scenes [expr {$is_sram ? $fast : $all_scenes}]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    foreach cell [lrange $delay_cells 1 end] {
      if { [::pin_slack $pin min $scenes] >= $aim } {
        break
      }
      set previous [get_property [get_cells [get_full_name $buffer]] ref_name]
      replace_cell $buffer $cell
      if { [::pin_slack $pin max $all_scenes] < $setup_margin } {
        replace_cell $buffer $previous
        break
      }
    }
  }

  if { $setup_miss } {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }

  # Legalize the new, resized and moved cells alone
  set changed {}
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] != $state } {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ni $changed && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute every net on a changed cell
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched } {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [$net getName] ni $rerouted } {
      lappend rerouted [$net getName]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set drc_count [::route_violations $drc_report]
  set antenna_count [check_antennas]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  ::extract_routed ${spef_stem}_round${round}.spef
  set misses [::find_misses $sram_inputs $hold_margin]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

lappend report "Changes in $round round(s)"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { ![dict exists $masters $name] } {
    lappend report [format "  added    %-28s %-22s drives %s" $name $master [::load_names $inst]]
  } elseif { [dict get $masters $name] != $master } {
    lappend report [format "  resized  %-28s %-22s from %s" $name $master [dict get $masters $name]]
  } elseif { [dict get $places $name] != [$inst getLocation] } {
    lappend report [format "  moved    %-28s %-22s" $name $master]
  }
}
dict for {name master} $masters {
  if { [$block findInst $name] == "NULL" } {
    lappend report [format "  removed  %-28s %-22s" $name $master]
  }
}
lappend report "  nets rerouted: [llength $rerouted]" \
  {*}[lmap net [lsort $rerouted] { string cat "    " [string map {\\/ /} $net] }] \
  "  detailed route violations: $drc_count, antenna violations: $antenna_count" ""

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

lappend report "Pins found before, worst slack before and after (ns)" \
  [format "  %-5s %8s %8s %8s  %s" kind before hold setup pin]
set listed {}
foreach miss $first_misses {
  lassign $miss kind pin mode corner slack
  if { $pin in $listed } {
    continue
  }
  lappend listed $pin
  set hold_scenes [expr {$kind == "sram" ? $fast : $all_scenes}]
  set hold [::pin_slack [get_pins $pin] min $hold_scenes]
  set setup [::pin_slack [get_pins $pin] max $all_scenes]
  lappend report [format "  %-5s %8.3f %8s %8s  %s" $kind $slack \
    [::slack_text $hold] [::slack_text $setup] $pin]
}
lappend report "" "Slack after (ns)" {*}[::scene_table] "" \
  "Violations and SRAM input hold under the margin after" {*}[::miss_lines $misses] ""

set failures {}
if { [llength $misses] > 0 } {
  lappend failures "[llength $misses] misses remain"
}
if { $drc_count > 0 } {
  lappend failures "$drc_count detailed route violations"
}
if { $antenna_count > 0 } {
  lappend failures "$antenna_count antenna violations"
}

# A failed ECO leaves its database under another name, so that make does
# not take it for a result.
if { [llength $failures] > 0 } {
  lappend report "Result: FAIL ([join $failures {, }])"
  write_db ${spef_stem}_failed.odb
} else {
  lappend report "Result: PASS"
  write_db $output_odb
}
lappend report "Run time [expr {[clock seconds] - $start_time}] s"
::write_report $report_file $report
puts [join $report "\n"]
exit [expr {[llength $failures] > 0}]
