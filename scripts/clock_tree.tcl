# ============================================================================
# clock_tree.tcl  Clock insertion delay and skew of the routed chip
# ============================================================================

# Each run judges one corner (slow, typ or fast). The flow's environment
# names the views and the extraction rules.
set corner      $::env(CLOCK_TREE_CORNER)
set design      $::env(CLOCK_TREE_DEF)
set report_file $::env(CLOCK_TREE_REPORT)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]

set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(typ)  $::env(TYP_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
if { ![info exists libraries($corner)] } {
  puts stderr "clock_tree: unknown corner $corner"
  exit 2
}
foreach file [concat $design $libraries($corner) $::env(RCX_RULES)] {
  if { ![file readable $file] } {
    puts stderr "clock_tree: cannot read $file"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $libraries($corner) {
  read_liberty $library
}
read_def $design

# Parasitics of the corner as sign-off extracts them
source [file join $::env(FLOW_SOURCE_DIR) parasitics.tcl]
read_spef [::write_corner_spefs [file rootname $report_file] $corner]

# ----------------------------------------------------------------------------
# Measuring clocks
# ----------------------------------------------------------------------------

# One long clock on each clock port, with the functional mode held, so that
# every tree delay is read from its own pad without derates or uncertainty.
# A rising edge at 0 and a falling edge at 500 ns tell the source edge
# apart. The board's drivers are those of the constraints (sg13g2_buf_8 on
# clk, sg13g2_buf_4 on the SPI pins), and each delay counts from the edge
# at the pad cell's pad pin.
set half 500.0
foreach port {clk spi_sck spi_cs_n} {
  create_clock -name $port -period [expr {2 * $half}] -waveform [list 0 $half] [get_ports $port]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {spi_sck spi_cs_n}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

set pad_pin [get_pins u_pad_clk/u_cell/pad]
if { [llength $pad_pin] != 1 } {
  puts stderr "clock_tree: no pad pin u_pad_clk/u_cell/pad"
  exit 2
}
set pad_edge(max,rise) [get_property $pad_pin arrival_max_rise]
set pad_edge(max,fall) [expr {[get_property $pad_pin arrival_max_fall] - $half}]
set pad_edge(min,rise) [get_property $pad_pin arrival_min_rise]
set pad_edge(min,fall) [expr {[get_property $pad_pin arrival_min_fall] - $half}]

# ----------------------------------------------------------------------------
# Arrivals at every register and SRAM clock pin
# ----------------------------------------------------------------------------

proc edge_delay { arrival half pad_name } {
  upvar 1 $pad_name pad
  if { $arrival >= $half } {
    return [expr {$arrival - $half - $pad(fall)}]
  }
  return [expr {$arrival - $pad(rise)}]
}

array set pad_late  [list rise $pad_edge(max,rise) fall $pad_edge(max,fall)]
array set pad_early [list rise $pad_edge(min,rise) fall $pad_edge(min,fall)]

set checked 0
set others {}
set unclocked {}
set latest -1.0
set earliest 1e9
set latest_pin {}
set earliest_pin {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if { [llength $clocks] == 0 } {
    lappend unclocked $name
    continue
  }
  if { "clk" ni $clocks } {
    lappend others "$name ([join $clocks ,])"
    continue
  }
  set late  [edge_delay [get_property $pin arrival_max_rise] $half pad_late]
  set early [edge_delay [get_property $pin arrival_min_rise] $half pad_early]
  set insertion($name) $late
  if { $late > $latest } {
    set latest $late
    set latest_pin $name
  }
  if { $early < $earliest } {
    set earliest $early
    set earliest_pin $name
  }
  incr checked
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if { $checked == 0 } {
  lappend failures "no clock pin is reached by clk"
} else {
  set skew [expr {$latest - $earliest}]
  if { $latest > $insertion_limit } {
    lappend failures [format "insertion delay %.3f ns over %.3f ns" $latest $insertion_limit]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
  }
}
if { [llength $unclocked] > 0 } {
  lappend failures "[llength $unclocked] clock pins reached by no clock port"
}

set out [open $report_file w]
puts $out "Clock tree of [file tail $design] at the $corner corner"
puts $out ""
if { $checked > 0 } {
  puts $out [format "%-22s %8d" "clock pins on clk" $checked]
  puts $out [format "%-22s %8.3f ns  %s" "latest insertion" $latest $latest_pin]
  puts $out [format "%-22s %8.3f ns  %s" "earliest insertion" $earliest $earliest_pin]
  puts $out [format "%-22s %8.3f ns  limit %.3f ns" "insertion delay" $latest $insertion_limit]
  puts $out [format "%-22s %8.3f ns  limit %.3f ns" "skew" $skew $skew_limit]
}

# SRAMs against their read registers, the offsets that the 100 MHz grade
# schedules
puts $out ""
puts $out [format "%-34s %8s %8s %8s %8s %8s" "SRAM clock and its read registers" "SRAM" "min" "mean" "max" "offset"]
foreach name [lsort [array names insertion]] {
  if { ![regexp {^(.*/)u_macro/A_CLK$} $name -> prefix] } {
    continue
  }
  set reads {}
  foreach other [array names insertion] {
    if { [string first "${prefix}rdata" [string map {\\ {}} $other]] == 0 } {
      lappend reads $insertion($other)
    }
  }
  if { [llength $reads] == 0 } {
    puts $out [format "%-34s %8.3f" [string map {\\ {}} $prefix] $insertion($name)]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$reads] / double([llength $reads])}]
  puts $out [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f" [string map {\\ {}} $prefix] $insertion($name) \
    [tcl::mathfunc::min {*}$reads] $mean [tcl::mathfunc::max {*}$reads] [expr {$mean - $insertion($name)}]]
}
puts $out ""
puts $out "Clock pins on other clock ports: [llength $others]"
foreach item $others {
  puts $out "  $item"
}
puts $out "Clock pins reached by no clock port: [llength $unclocked]"
foreach item $unclocked {
  puts $out "  $item"
}
puts $out ""
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
} else {
  puts $out "PASS"
}
close $out

puts [format "Clock tree %-4s  insertion %6.3f ns  skew %6.3f ns  %s" $corner $latest \
  [expr {$checked > 0 ? $skew : 0.0}] [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]]
foreach failure $failures {
  puts "clock_tree: $corner: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
