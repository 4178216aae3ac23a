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
set input_aim    $::env(ECO_INPUT_SETUP_AIM)
set trim_guard   $::env(ECO_TRIM_GUARD)

# A trim keeps hold at slow at or above this floor where it is given. The
# constraints time the sample inputs from the board's clock edge, so their
# hold here reads more than the window at the pins allows.
set slow_hold_floor ""
if { [info exists ::env(ECO_TRIM_SLOW_HOLD_FLOOR)] } {
  set slow_hold_floor $::env(ECO_TRIM_SLOW_HOLD_FLOOR)
}

# Where the layout schedules SRAM clocks ahead of their read registers
# (SRAM_CLOCK_SKEW_BUDGET), the schedule was placed on the tree's
# estimates; here it is judged on the extracted tree: the clock's skew
# over its rising-edge registers and SRAM clock pins at slow must stay
# within ECO_CLOCK_SKEW_LIMIT.
set skew_limit ""
if { [info exists ::env(SRAM_CLOCK_SKEW_BUDGET)] && $::env(SRAM_CLOCK_SKEW_BUDGET) != "" } {
  set skew_limit $::env(ECO_CLOCK_SKEW_LIMIT)
}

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
set sample_ports [get_ports $::env(ECO_SAMPLE_PORTS)]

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

proc ::corner_scenes { corner } {
  set names {}
  foreach scene [sta::scenes] {
    if { [::scene_corner $scene] == $corner } {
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

# Worst path through a pin over the given scenes, or nothing
proc ::worst_through { pin path_delay scenes from } {
  set options [list -through $pin -path_delay $path_delay -scenes $scenes]
  if { [llength $from] > 0 } {
    lappend options -from $from
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if { $worst == "" || [get_property $end slack] < [get_property $worst slack] } {
      set worst $end
    }
  }
  return $worst
}

proc ::end_slack { end } {
  return [expr {$end == "" ? 1e30 : [get_property $end slack]}]
}

# A cell that hold repair may have placed on a data path: one input, one
# output, named hold* or a delay gate or plain buffer, never a pad and
# never on a clock. Inside a chain its output drives the next cell alone.
proc ::trim_candidate { in_pin out_pin last } {
  set cell [get_cells -of_objects $out_pin]
  if { [get_full_name [get_cells -of_objects $in_pin]] != [get_full_name $cell] } {
    return ""
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { ![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* [$master getName]] \
         && ![string match sg13g2_buf_* [$master getName]] } {
    return ""
  }
  if { [$master getType] != "CORE" || [$inst isDoNotTouch] \
         || [sta::is_clock $in_pin] || [sta::is_clock $out_pin] } {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return ""
  }
  set in_net [[lindex $inputs 0] getNet]
  set out_net [[lindex $outputs 0] getNet]
  if { $in_net == "NULL" || $out_net == "NULL" || [$in_net getSigType] != "SIGNAL" \
         || [llength [$out_net getBTerms]] > 0 } {
    return ""
  }
  if { !$last && [llength [$out_net getITerms]] != 2 } {
    return ""
  }
  return $inst
}

# Surplus hold delay in front of endpoints whose setup at slow is under
# its aim, which is input_aim from the sample input ports and the setup
# margin elsewhere. The chain of delay cells is walked back from the
# endpoint, and a cell is planned for removal only while the worst hold
# at fast behind it, less the delay already taken out and its own,
# stays at or above hold_floor, and the same at slow above
# slow_hold_floor where that is given. A cell that the slow floor keeps is
# planned for a swap to a smaller delay cell. Returns one dict a chain.
proc ::plan_trims { sample_ports input_aim setup_margin hold_floor {slow_hold_floor ""} } {
  set slow [::corner_scenes slow]
  set fast [::corner_scenes fast]
  set ends [find_timing_paths -from $sample_ports -path_delay max -scenes $slow \
    -slack_max $input_aim -group_path_count 100000 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set plans {}
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set points [get_property $end points]
    set chain {}
    for { set index [expr {[llength $points] - 2}] } { $index >= 1 } { incr index -2 } {
      set in_point [lindex $points [expr {$index - 1}]]
      set out_point [lindex $points $index]
      set inst [::trim_candidate [get_property $in_point pin] [get_property $out_point pin] \
        [expr {[llength $chain] == 0}]]
      if { $inst == "" } {
        break
      }
      lappend chain [list $inst [get_full_name [get_property $in_point pin]] \
        [get_full_name [get_property $out_point pin]] \
        [expr {[get_property $out_point arrival] - [get_property $in_point arrival]}]]
    }
    set key [expr {[llength $chain] > 0 ? [[lindex $chain 0 0] getName] : $endpoint}]
    if { $key in $seen } {
      continue
    }
    lappend seen $key
    set plan [dict create pins [list $endpoint] cells {} note "" swap {} \
      setup [get_property $end slack] hold 1e30 need 0.0 gained 0.0]
    if { [llength $chain] == 0 } {
      dict set plan note "no delay cell in front of it"
      lappend plans $plan
      continue
    }

    set last_out [get_pins [lindex $chain 0 2]]
    dict set plan pins [lmap pin [get_pins -of_objects [get_nets -of_objects $last_out] \
      -filter "direction == input"] { get_full_name $pin }]
    set setup [::end_slack [::worst_through $last_out max $slow {}]]
    set port_setup [::end_slack [::worst_through $last_out max $slow $sample_ports]]
    set need [expr {max($setup_margin - $setup, $input_aim - $port_setup)}]
    set hold_end [::worst_through $last_out min $fast {}]
    set hold [::end_slack $hold_end]
    dict set plan setup $setup
    dict set plan need $need
    dict set plan hold $hold
    if { $hold_end == "" } {
      dict set plan note "no hold path at fast"
      lappend plans $plan
      continue
    }
    set fast_arrival [dict create]
    foreach point [get_property $hold_end points] {
      dict set fast_arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }

    set slow_hold 1e30
    if { $slow_hold_floor != "" } {
      set slow_hold [::end_slack [::worst_through $last_out min $slow {}]]
    }

    set gained 0.0
    set lost 0.0
    set cells {}
    foreach link $chain {
      lassign $link inst in_name out_name slow_delay
      if { $gained >= $need } {
        break
      }
      if { ![dict exists $fast_arrival $in_name] || ![dict exists $fast_arrival $out_name] } {
        dict set plan note "[$inst getName] is off the worst hold path"
        break
      }
      set fast_delay [expr {[dict get $fast_arrival $out_name] - [dict get $fast_arrival $in_name]}]
      set left [expr {$hold - $lost - $fast_delay}]
      if { $left < $hold_floor } {
        dict set plan note [format "kept %s, hold at fast would fall to %.3f, under %.3f" \
          [$inst getName] $left $hold_floor]
        break
      }
      set slow_left [expr {$slow_hold - $gained - $slow_delay}]
      if { $slow_hold_floor != "" && $slow_left < $slow_hold_floor } {
        if { [$inst getName] in $::swaps_tried } {
          dict set plan note [format "kept %s, hold at slow would fall to %.3f, under %.3f" \
            [$inst getName] $slow_left $slow_hold_floor]
        } else {
          dict set plan note [format "swap %s, hold at slow would fall to %.3f, under %.3f" \
            [$inst getName] $slow_left $slow_hold_floor]
          dict set plan swap [list [$inst getName] [[$inst getMaster] getName]]
        }
        break
      }
      lappend cells [list [$inst getName] [[$inst getMaster] getName] $slow_delay $fast_delay]
      set gained [expr {$gained + $slow_delay}]
      set lost [expr {$lost + $fast_delay}]
    }
    if { $need <= 0 } {
      dict set plan note "setup reaches its aim through the chain"
    } elseif { [dict get $plan note] == "" && $gained < $need } {
      dict set plan note "no delay cell left in the chain"
    }
    dict set plan cells $cells
    dict set plan gained $gained
    lappend plans $plan
  }
  return $plans
}

proc ::trim_count { plans } {
  set count 0
  foreach plan $plans {
    incr count [llength [dict get $plan cells]]
    if { [llength [dict get $plan swap]] > 0 } {
      incr count
    }
  }
  return $count
}

proc ::trim_lines { plans } {
  set lines {}
  foreach plan $plans {
    set pins [dict get $plan pins]
    lappend lines [format "  %s%s" [lindex $pins 0] \
      [expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more on its net" : ""}]]
    lappend lines [format "    setup %s, short of the aim by %.3f, hold at fast %s" \
      [::slack_text [dict get $plan setup]] [dict get $plan need] [::slack_text [dict get $plan hold]]]
    foreach cell [dict get $plan cells] {
      lassign $cell name master slow_delay fast_delay
      lappend lines [format "    remove %-14s %-22s slow %.3f fast %.3f" $name $master $slow_delay $fast_delay]
    }
    if { [dict get $plan note] != "" } {
      lappend lines "    [dict get $plan note]"
    }
  }
  if { [llength $plans] == 0 } {
    lappend lines "  none"
  }
  return $lines
}

# The loads move to the cell's input net and the cell and its output net
# are deleted in the database. OpenROAD's remove_buffers is avoided
# because with an empty or unmatched list it strips every buffer, the
# clock tree's included.
proc ::remove_cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set in_net [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set out_net [$iterm getNet]
    }
  }
  set out_name [$out_net getName]
  foreach load [$out_net getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [list [$in_net getName] $out_name]
}

proc ::write_report { file lines } {
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
}

# Cells of this ECO whose output breaks the slew limit of a load pin, each
# with that pin. A hold buffer that legalization left far from an SRAM pin
# can drive the wire along the macro's edge.
proc ::find_slew_moves { } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set moves {}
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { [llength $pin] != 1 } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if { [string match eco_hold* $cell] } {
      lappend moves [list $cell [get_full_name $pin]]
    }
  }
  return $moves
}

# Clock arrivals at slow of clk's rising-edge registers and SRAM clock
# pins, as {arrival pin} from the earliest. A falling-edge register's
# arrival counts from the falling edge, after half the period.
proc ::clock_arrivals { } {
  set clock [get_clocks clk]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $half_period } {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# SRAM clock pins earlier than the latest pin less the limit, as
# {pin arrival latest}
proc ::find_early_srams { limit } {
  set arrivals [::clock_arrivals]
  lassign [lindex $arrivals end] latest
  set early {}
  foreach item $arrivals {
    lassign $item arrival pin
    if { $arrival >= $latest - $limit } {
      break
    }
    if { [string match */A_CLK $pin] || [string match */B_CLK $pin] } {
      lappend early [list $pin $arrival $latest]
    } 
  }
  return $early
}

# Leaf drivers (clock buffers and inverters) of rising-edge registers later
# than the earliest pin plus the limit, as {driver latest top}
proc ::find_late_drivers { limit } {
  set arrivals [::clock_arrivals]
  set top [expr {[lindex $arrivals 0 0] + $limit}]
  set drivers [dict create]
  foreach item [lreverse $arrivals] {
    lassign $item arrival pin_name
    if { $arrival <= $top } {
      break
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getName]
        if { ![dict exists $drivers $driver] } {
          dict set drivers $driver [list $driver $arrival $top]
        }
      }
    }
  }
  return [dict values $drivers]
}

proc ::clock_skew { } {
  set arrivals [::clock_arrivals]
  return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

proc ::skew_lines { limit } {
  set arrivals [::clock_arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  return [list \
    [format "  latest   %.3f ns  %s" $latest $latest_pin] \
    [format "  earliest %.3f ns  %s" $earliest $earliest_pin] \
    [format "  skew     %.3f ns  limit %.3f ns" [expr {$latest - $earliest}] $limit]]
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

set spef_stem [file rootname $output_odb]
::extract_routed ${spef_stem}_before.spef

set hold_floor [expr {$hold_margin + $trim_guard}]
set report [list "ECO on [file tail $input_odb]" \
  [format "Hold margin into SRAM inputs at the fast corner %.3f ns, setup repair aims at %.3f ns" \
    $hold_margin $setup_margin] \
  [format "Hold delay trim aims at setup %.3f ns from the sample inputs, keeps hold at fast over %.3f ns" \
    $input_aim $hold_floor] \
  "" "Slack before (ns)" {*}[::scene_table] ""]
set misses [::find_misses $sram_inputs $hold_margin]
set first_misses $misses
lappend report "Violations and SRAM input hold under the margin before" \
  {*}[::miss_lines $misses] ""

set skew_over 0
if { $skew_limit != "" } {
  set skew_over [expr {[::clock_skew] > $skew_limit}]
  lappend report "Clock skew at slow before (rising-edge registers and SRAM clock pins)" \
    {*}[::skew_lines $skew_limit] ""
}

set ::swaps_tried {}
set trims [::plan_trims $sample_ports $input_aim $setup_margin $hold_floor $slow_hold_floor]
lappend report "Endpoints under their setup aim at slow, and the hold delay trimmed (ns)" \
  {*}[::trim_lines $trims] ""

if { [llength $misses] == 0 && [::trim_count $trims] == 0 && !$skew_over } {
  if { $skew_limit != "" && [::clock_skew] > $skew_limit } {
    lappend report "Nothing that this ECO repairs, and the clock skew is over its limit." "" \
      "Result: FAIL (clock skew over the limit)"
    ::write_report $report_file $report
    puts [join $report "\n"]
    exit 1
  }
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
set fast [::corner_scenes fast]
set all_scenes [lmap scene [sta::scenes] { get_name $scene }]
set drc_report [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
set rerouted {}
set drc_count 0
set antenna_count 0
set slow [::corner_scenes slow]
set trimmed [dict create]
set trim_removed {}
set trim_swapped {}
set moves {}
set moved {}
set round 0

set delayed {}
while { ([llength $misses] > 0 || [::trim_count $trims] > 0 || [llength $moves] > 0
         || $skew_over) && $round < $max_rounds } {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  remove_fillers

  # Surplus hold delay, slack of its endpoints first
  set trim_nets {}
  foreach plan $trims {
    if { [llength [dict get $plan cells]] == 0 } {
      continue
    }
    foreach pin_name [dict get $plan pins] {
      if { ![dict exists $trimmed $pin_name] } {
        set pin [get_pins $pin_name]
        dict set trimmed $pin_name [list [::pin_slack $pin max $slow] [::pin_slack $pin min $fast]]
      }
    }
  }
  foreach plan $trims {
    foreach cell [dict get $plan cells] {
      lassign $cell name master
      lassign [::remove_cell $name] in_net out_net
      lappend trim_nets $in_net
      lappend trim_removed [format "  %-14s %-22s %-20s loads moved to %s" $name $master \
        [string map {\\/ /} $out_net] [string map {\\/ /} $in_net]]
    }
  }

  # Delay cells that the slow hold floor keeps, swapped for the one of least
  # delay that keeps both floors at every endpoint behind it
  foreach plan $trims {
    if { [llength [dict get $plan swap]] == 0 } {
      continue
    }
    lassign [dict get $plan swap] name master
    lappend ::swaps_tried $name
    set inst [get_cells $name]
    set ends [lmap pin_name [dict get $plan pins] { get_pins $pin_name }]
    foreach cell [lrange $delay_cells 0 [expr {[lsearch $delay_cells $master] - 1}]] {
      replace_cell $inst $cell
      set kept 1
      foreach end $ends {
        if { [::pin_slack $end min $slow] < $slow_hold_floor || [::pin_slack $end min $fast] < $hold_floor } {
          set kept 0
        }
      }
      if { $kept } {
        lappend trim_swapped [format "  %-14s %-22s to %s" $name $master $cell]
        break
      }
      replace_cell $inst $master
    }
  }

  # ECO cells beside the load pin whose slew limit they break
  foreach move $moves {
    lassign $move cell_name pin_name
    set load [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [$load getBBox]
    set inst [$block findInst $cell_name]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend moved [format "  %-14s beside %s" $cell_name $pin_name]
  }

  # Where the skew is over the limit, the leaf drivers of registers later
  # than the earliest pin plus the limit less 0.02 ns are made larger, step
  # by step, until their latest register is within it or the largest size
  # is reached. An SRAM clock pin still before the latest pin less the
  # limit is then delayed.
  set early_srams {}
  if { $skew_over } {
    foreach item [::find_late_drivers [expr {$skew_limit - 0.02}]] {
      lassign $item name latest top
      set driver [get_cells $name]
      set master [get_property $driver ref_name]
      if { ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] } {
        continue
      }
      set net [[[[ord::get_db_block] findInst $name] findITerm [expr {$kind == "buf" ? "X" : "Y"}]] getNet]
      set sinks [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      set best $master
      set best_latest $latest
      foreach step {2 4 8 16} {
        if { $step <= $size } {
          continue
        }
        replace_cell $driver sg13g2_${kind}_$step
        set now 0.0
        foreach sink $sinks {
          set now [expr {max($now, [get_property $sink arrival_max_rise])}]
        }
        if { $now < $best_latest } {
          set best sg13g2_${kind}_$step
          set best_latest $now
        }
        if { $now <= $top } {
          break
        }
      }
      replace_cell $driver $best
      if { $best != $master } {
        lappend delayed [format "  %-22s %s %.3f ns to %.3f ns (within %.3f ns), from %s to %s" \
          upsized $name $latest $best_latest $top $master $best]
      }
    }
    set early_srams [::find_early_srams $skew_limit]
  }

  # An SRAM clock pin before the skew limit is delayed by the least that
  # brings it within the limit less 0.02 ns for the new wires: its own clock
  # buffer is made smaller, where the pin (and antenna diodes) are that
  # buffer's only loads, and
  # else, or where even the smallest is too early, the pin gets a clock
  # buffer of its own beside it.
  foreach item $early_srams {
    lassign $item pin_name arrival latest
    set pin [get_pins $pin_name]
    set target [expr {$latest - $skew_limit + 0.02}]
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set done 0
    set driver_iterm {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver_iterm $iterm
      }
    }
    set others 0
    foreach iterm [$net getITerms] {
      if { $iterm != $driver_iterm && $iterm != $load
           && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
        incr others
      }
    }
    if { $driver_iterm != {} && $others == 0 } {
      set driver [get_cells [[$driver_iterm getInst] getName]]
      set master [get_property $driver ref_name]
      set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
      set index [lsearch $sizes $master]
      if { $index >= 0 } {
        foreach cell [lrange $sizes [expr {$index + 1}] end] {
          replace_cell $driver $cell
          if { [get_property $pin arrival_max_rise] >= $target } {
            set done 1
            break
          }
        }
        if { !$done } {
          replace_cell $driver $master
        } else {
          lappend delayed [format "  %-22s %s %.3f ns to %.3f ns (latest %.3f ns), %s from %s" \
            resized $pin_name $arrival [get_property $pin arrival_max_rise] $latest [get_full_name $driver] $master]
        }
      }
    }
    if { $done } {
      continue
    }
    lassign [$load getAvgXY] found pin_x pin_y
    set dbu [$block getDbUnitsPerMicron]
    set box [[$load getInst] getBBox]
    set buffer_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 15 * $dbu : [$box yMax] + 15 * $dbu}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      replace_cell $buffer $cell
      if { [get_property $pin arrival_max_rise] >= $target } {
        break
      }
    }
    lappend delayed [format "  %-22s %s %.3f ns to %.3f ns (latest %.3f ns), %s" \
      added $pin_name $arrival [get_property $pin arrival_max_rise] $latest [get_property $buffer ref_name]]
  }

  # A setup miss of an SRAM read, where the skew limit applies, makes the
  # leaf driver of its read register smaller, step by step, while the leaf's
  # latest register stays within the earliest pin plus the limit less
  # 0.02 ns, until the read meets its setup. This delays the capture, as the
  # schedule's read offset, on the routed tree.
  if { $skew_limit != "" } {
    set read_ends {}
    foreach miss $misses {
      lassign $miss kind pin_name mode corner slack
      if { $kind == "setup" && [regexp {/rdata\[\d+\]\$_DFF_P_/D$} $pin_name] } {
        lappend read_ends $pin_name
      }
    }
    set top [expr {[lindex [::clock_arrivals] 0 0] + $skew_limit - 0.02}]
    set leaf_drivers [dict create]
    foreach pin_name [lsort -unique $read_ends] {
      set clock_iterm [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
      set net [[$clock_iterm findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          dict lappend leaf_drivers [[$iterm getInst] getName] $pin_name
        }
      }
    }
    dict for {name ends} $leaf_drivers {
      set driver [get_cells $name]
      set master [get_property $driver ref_name]
      if { ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] } {
        continue
      }
      set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/[expr {$kind == "buf" ? "X" : "Y"}]]] \
        -filter "direction == input"]
      set kept $master
      foreach step {8 4 2 1} {
        if { $step >= $size } {
          continue
        }
        replace_cell $driver sg13g2_${kind}_$step
        set latest 0.0
        foreach sink $sinks {
          set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
        }
        if { $latest > $top } {
          break
        }
        set kept sg13g2_${kind}_$step
        set worst 1e9
        foreach end $ends {
          set worst [expr {min($worst, [::pin_slack [get_pins $end] max $all_scenes])}]
        }
        if { $worst >= 0 } {
          break
        }
      }
      replace_cell $driver $kept
      if { $kept != $master } {
        lappend delayed [format "  %-22s %s from %s to %s, for %d read(s)" downsized $name $master $kept [llength $ends]]
      }
    }
  }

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
  foreach name $trim_nets {
    set net [$block findNet $name]
    if { $net != "NULL" && $net ni $touched } {
      lappend touched $net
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
  set trims [::plan_trims $sample_ports $input_aim $setup_margin $hold_floor $slow_hold_floor]
  set moves [::find_slew_moves]
  if { $skew_limit != "" } {
    set skew_over [expr {[::clock_skew] > $skew_limit}]
  }
  if { [::trim_count $trims] > 0 } {
    lappend report "Hold delay still to trim after round $round (ns)" {*}[::trim_lines $trims] ""
  }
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
lappend report "" "Hold delay cells removed" {*}$trim_removed
if { [llength $trim_removed] == 0 } {
  lappend report "  none"
}
if { [llength $trim_swapped] > 0 } {
  lappend report "" "Hold delay cells swapped" {*}$trim_swapped
}
if { [llength $moved] > 0 } {
  lappend report "" "ECO cells moved beside a load over its slew limit" {*}$moved
}
if { [llength $delayed] > 0 } {
  lappend report "" "Clock schedule repair: leaf drivers resized, SRAM clock pins delayed" {*}$delayed
}
if { $skew_limit != "" } {
  lappend report "" "Clock skew at slow after (rising-edge registers and SRAM clock pins)" \
    {*}[::skew_lines $skew_limit]
}
lappend report "" "Trimmed endpoints, setup at slow and hold at fast before and after (ns)" \
  [format "  %8s %8s %8s %8s  %s" "setup" "after" "hold" "after" pin]
set trim_misses 0
dict for {pin_name slacks} $trimmed {
  lassign $slacks setup_before hold_before

  # A pin of a delay cell that a later trim took out
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    lappend report [format "  %8s %8s %8s %8s  %s (cell removed)" [::slack_text $setup_before] "" \
      [::slack_text $hold_before] "" $pin_name]
    continue
  }
  set setup [::pin_slack $pin max $slow]
  set hold [::pin_slack $pin min $fast]
  if { $hold < $hold_margin } {
    incr trim_misses
  }
  lappend report [format "  %8s %8s %8s %8s  %s" [::slack_text $setup_before] [::slack_text $setup] \
    [::slack_text $hold_before] [::slack_text $hold] $pin_name]
}
if { [dict size $trimmed] == 0 } {
  lappend report "  none"
}

lappend report "" "Slack after (ns)" {*}[::scene_table] "" \
  "Violations and SRAM input hold under the margin after" {*}[::miss_lines $misses] ""

set failures {}
if { [llength $misses] > 0 } {
  lappend failures "[llength $misses] misses remain"
}
if { $trim_misses > 0 } {
  lappend failures "$trim_misses trimmed endpoints under the hold margin"
}
if { $drc_count > 0 } {
  lappend failures "$drc_count detailed route violations"
}
if { [llength $moves] > 0 } {
  lappend failures "[llength $moves] ECO cells over a load's slew limit"
}
if { $antenna_count > 0 } {
  lappend failures "$antenna_count antenna violations"
}
if { $skew_limit != "" && [::clock_skew] > $skew_limit } {
  lappend failures "clock skew over the limit"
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
