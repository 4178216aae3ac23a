# ============================================================================
# scan_en_arrival.tcl  scan_en arrivals and the tester's scan_en window
# ============================================================================

set corner $::env(SCAN_EN_CORNER)
set extra  [expr {[info exists ::env(SCAN_EN_HOLD_EXTRA_NS)] ? $::env(SCAN_EN_HOLD_EXTRA_NS) : 0.0}]
if { $corner != "slow" && $corner != "fast" } {
  puts "scan_en arrival: corner must be slow or fast, not '$corner'"
  exit 1
}

set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SCAN_EN_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The shift constraints hold scan_en at 1. Here it gets an input delay of
# 0 ns on clk instead, so every arrival below counts from the tester's clk
# edge, with the board drivers of both ports included as the shift
# constraints model them.
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SCAN_EN_SPEF)

set clocks [get_clocks -quiet clk]
if { [llength $clocks] != 1 } {
  puts "scan_en arrival $corner: the shift constraints define no clock clk"
  exit 1
}
set period [get_property $clocks period]

# ----------------------------------------------------------------------------
# Scan enable pins
# ----------------------------------------------------------------------------

set failures 0
set pins {}
foreach pin [get_pins -hierarchical */SCE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match sg13g2_sdf* $master] } {
    set kind flop
  } elseif { [string match sg13g2_slgcp* $master] } {
    set kind gate
  } else {
    puts "scan_en arrival $corner: [get_full_name $pin] is on $master, neither a scan flop nor a clock gate"
    incr failures
    continue
  }
  set name [get_full_name $pin]
  lappend pins $pin
  set kind_of($name) $kind
  set master_of($name) $master
}
set count(flop) 0
set count(gate) 0
foreach name [array names kind_of] {
  incr count($kind_of($name))
}
if { $count(flop) == 0 || $count(gate) == 0 } {
  puts "scan_en arrival $corner: $count(flop) scan flops and $count(gate) clock gates found"
  exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Both transitions of scan_en count, since it rises into shift and falls
# into capture. An infinite arrival is an untimed pin.
foreach pin $pins {
  set name [get_full_name $pin]
  set clock_pin [get_pins -quiet [file dirname $name]/CLK]
  set values [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
                   [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if { [llength $clock_pin] == 1 } {
    lappend values [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]
  }
  if { [llength $values] != 6 || [string match *INF* $values] } {
    puts "scan_en arrival $corner: $name untimed ([join $values " "])"
    incr failures
    continue
  }
  lassign $values early_rise early_fall late_rise late_fall clock_rise_early clock_rise_late
  set early($name)       [expr {min($early_rise, $early_fall)}]
  set late($name)        [expr {max($late_rise, $late_fall)}]
  set clock_early($name) $clock_rise_early
  set clock_late($name)  $clock_rise_late
}

# ----------------------------------------------------------------------------
# Library hold and setup
# ----------------------------------------------------------------------------

# The worst path to each pin, per transition, gives the library's hold and
# setup as timed at that pin's slews.
set ends_wanted [expr {2 * [llength $pins]}]
foreach {delay check} {min hold max setup} {
  foreach transition {-rise_to -fall_to} {
    set ends [find_timing_paths $transition $pins -path_delay $delay \
                -group_path_count $ends_wanted -endpoint_path_count 1]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set start [get_full_name [get_property $end startpoint]]
      if { $start != "scan_en" } {
        puts "scan_en arrival $corner: worst $check path to $name starts at $start"
        incr failures
        continue
      }
      set margin [sta::time_sta_ui [$end margin]]
      if { ![info exists ${check}($name)] || $margin > [set ${check}($name)] } {
        set ${check}($name) $margin
      }
      incr ends_seen($check,$name)
    }
  }
}
foreach pin $pins {
  set name [get_full_name $pin]
  foreach check {hold setup} {
    if { ![info exists ends_seen($check,$name)] || $ends_seen($check,$name) != 2 } {
      puts "scan_en arrival $corner: $name lacks a $check check for a transition"
      incr failures
    }
  }
}

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------

set timed {}
set file [open $::env(SCAN_EN_PINS) w]
puts $file [join {pin kind master scan_en_early scan_en_late clock_early clock_late hold setup} "\t"]
foreach pin $pins {
  set name [get_full_name $pin]
  if { ![info exists early($name)] || ![info exists hold($name)] || ![info exists setup($name)] } {
    continue
  }
  lappend timed $name
  puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $kind_of($name) $master_of($name) \
    $early($name) $late($name) $clock_early($name) $clock_late($name) $hold($name) $setup($name)]
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Returns the extreme value of an array over the names given, with the name
# that holds it.
proc ::extreme { values names sense } {
  upvar $values value
  set best {}
  foreach name $names {
    if { $best == {} || ($sense == "min" ? $value($name) < $value($best) : $value($name) > $value($best)) } {
      set best $name
    }
  }
  return [list $value($best) $best]
}

set groups [list all $timed]
foreach kind {flop gate} {
  set members {}
  foreach name $timed {
    if { $kind_of($name) == $kind } {
      lappend members $name
    }
  }
  lappend groups $kind $members
}

puts [format "scan_en arrival %s: %d pins (%d flop SCE, %d gate SCE), %d timed, period %.3f ns" \
  $corner [llength $pins] $count(flop) $count(gate) [llength $timed] $period]
if { [llength $timed] > 0 } {
  foreach {group members} $groups {
    if { [llength $members] == 0 } {
      puts "scan_en arrival $corner: no timed $group pins"
      incr failures
      continue
    }
    foreach {label values sense} {
      "scan_en earliest" early       min
      "scan_en latest"   late        max
      "clock earliest"   clock_early min
      "clock latest"     clock_late  max
      "hold largest"     hold        max
      "setup largest"    setup       max
    } {
      lassign [::extreme $values $members $sense] value name
      puts [format "scan_en arrival %s %-4s %-16s %7.3f ns  %s" $corner $group $label $value $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Tester window
# ----------------------------------------------------------------------------

# A falling-edge scan flop takes each shift on the falling edge after the
# rising one, as the lockup latches keep the chains in step. Its clock
# arrival therefore counts from the rising edge, about half a period late,
# and it sets the start of the window. The timer checks setup from the
# rising edge to that falling edge instead, so its slacks are not used.
if { $failures == 0 } {
  set clock_latest  [lindex [::extreme clock_late $timed max] 0]
  set clock_soonest [lindex [::extreme clock_early $timed min] 0]
  set hold_most     [expr {[lindex [::extreme hold $timed max] 0] + $extra}]
  set setup_most    [lindex [::extreme setup $timed max] 0]
  set first_arrival [lindex [::extreme early $timed min] 0]
  set last_arrival  [lindex [::extreme late $timed max] 0]

  set change_from   [expr {$clock_latest + $hold_most - $first_arrival}]
  set change_by     [expr {$period + $clock_soonest - $setup_most - $last_arrival}]
  set settle_before [expr {$period - $change_by}]

  if { $extra != 0.0 } {
    puts [format "scan_en window %s: hold raised by %.3f ns" $corner $extra]
  }
  if { $change_from >= $change_by } {
    puts [format "scan_en window %s: empty, change from %.3f ns after the rising clk edge but by %.3f ns" \
      $corner $change_from $change_by]
    incr failures
  } else {
    puts [format "scan_en window %s: change from %.3f ns after the rising clk edge, settled %.3f ns before the next one (%.3f ns open)" \
      $corner $change_from $settle_before [expr {$change_by - $change_from}]]
  }
}

puts "scan_en arrival $corner: $failures failed"
if { $failures > 0 } {
  exit 1
}
exit 0
