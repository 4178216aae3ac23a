# ============================================================================
# clock_schedule.tcl  Scheduled clock offsets of the 2048x64 SRAMs
# ============================================================================

# A 2048x64 read fills most of a 10 ns period, so the SRAM's clock pin is
# scheduled ahead of its read registers. The pin may move, with the same
# edge and behind the same clock root, to a net above the read register
# of its worst read (above the pin where that register does not share its
# root), through clock buffers of its own, the last of which the timing
# ECO can make smaller to delay the pin on the routed tree, never earlier
# than the latest rising-edge register less the skew budget, since the
# offset counts in the tree's own skew. A pin within the budget moves only
# earlier; a pin that lies before it, since the wires or the registers
# moved after it was placed, moves later into it. Each such place is tried
# and timed, and the one with the best read slack is kept. Arrivals and
# slacks are those of the functional mode. The schedule is placed on the
# tree's estimate after the tree is built, placed again on the global
# routes, and judged on the routed tree by the timing ECO.

# The cell at the top of a net's chain of clock buffers and inverters: a
# clock gate, the trunk or the pad
proc ::clock_chain_root { net } {
  while { 1 } {
    lassign [::clock_net_driver $net] driver_iterm
    if { $driver_iterm == {} } {
      return {}
    }
    set driver [$driver_iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nets above a net with the same edge
proc ::clock_ancestors { net } {
  set found {}
  set parity 0
  while { 1 } {
    lassign [::clock_net_driver $net] driver_iterm
    if { $driver_iterm == {} } {
      break
    }
    if { $parity == 0 } {
      lappend found $net
    }
    set master [[[$driver_iterm getInst] getMaster] getName]
    if { [regexp {^sg13g2_buf} $master] } {
      set net [[[$driver_iterm getInst] findITerm A] getNet]
    } elseif { [regexp {^sg13g2_inv} $master] } {
      set net [[[$driver_iterm getInst] findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      break
    }
  }
  return $found
}

# Clock arrival and worst read slack of an SRAM as it stands
proc ::sram_read_timing { input wires } {
  estimate_parasitics -$wires
  set pin [sta::db_to_sta_pin $input]
  set slack 1e9
  foreach path [find_timing_paths -from $pin -path_delay max] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [list [get_property $pin arrival_max_rise] $slack]
}

# Clock buffers in a chain in front of an SRAM's clock pin, the last one
# beside the pin. Returns the new instances.
proc ::insert_clock_chain { input chain location name } {
  set inserted {}
  foreach cell [lreverse $chain] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $input]] \
      -location $location -buffer_name $name -net_name $name]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    lappend inserted [sta::sta_to_db_inst $buffer]
  }
  return $inserted
}

proc ::remove_clock_chain { input inserted net } {
  foreach buffer $inserted {
    set output_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  $input connect $net
}

# Offset or lift buffers of an earlier pass that drive nothing once the
# pin or the leaf moved
proc ::remove_unloaded_offset_buffers { net } {
  while { 1 } {
    lassign [::clock_net_driver $net] driver_iterm
    if { $driver_iterm == {} || [llength [$net getITerms]] > 1 } {
      return
    }
    set driver [$driver_iterm getInst]
    if { ![string match *clock_offset* [$driver getName]] && ![string match *clock_lift* [$driver getName]] } {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc ::schedule_sram_clocks { clock_name pattern skew_budget { wires placement } } {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set chains {{sg13g2_buf_16} {sg13g2_buf_8} {sg13g2_buf_4} {sg13g2_buf_2} {sg13g2_buf_1}
              {sg13g2_buf_4 sg13g2_buf_8} {sg13g2_buf_2 sg13g2_buf_8} {sg13g2_buf_1 sg13g2_buf_8}
              {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8} {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}}

  # Rising-edge register arrivals
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $edge == "rise" && $delay > $latest } {
      set latest $delay
    }
  }
  set earliest_allowed [expr {$latest - $skew_budget}]

  # The SRAMs first, since buffers come and go below
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && [string match $pattern [$master getName]] } {
      lappend srams $inst
    }
  }

  set moved 0
  foreach inst $srams {
    if { ![regexp {^(.*\W)u_macro$} [$inst getName] -> prefix] } {
      continue
    }
    set input [$inst findITerm A_CLK]
    set own_net [$input getNet]
    set root [::clock_chain_root $own_net]
    lassign [::sram_read_timing $input $wires] arrival_now slack_now

    # Nets above the read register of the worst read, behind the same root,
    # so that the pin shares as much of the tree with it as it can and the
    # estimate's errors fall alike on the read's launch and capture; nets
    # above the SRAM where that register does not share its root
    set candidates {}
    set worst_path [lindex [find_timing_paths -from [sta::db_to_sta_pin $input] -path_delay max] 0]
    if { $worst_path != {} } {
      set worst_cell [sta::sta_to_db_inst [[get_property $worst_path endpoint] instance]]
      set clock_iterm [$worst_cell findITerm CLK]
      if { $clock_iterm != "NULL" && [::clock_chain_root [$clock_iterm getNet]] == $root } {
        set candidates [::clock_ancestors [$clock_iterm getNet]]
      }
    }
    if { [llength $candidates] == 0 } {
      set candidates [::clock_ancestors $own_net]
    }
    set candidates [lsort -unique $candidates]

    # Each net through each chain of buffers. A pin before the budget
    # takes any place within it, the one with the best read slack; a pin
    # within it takes only an earlier place with better read slack.
    set outside [expr {$arrival_now < $earliest_allowed}]
    set latest_allowed [expr {$outside ? $latest : $arrival_now}]
    set best {}
    set best_slack [expr {$outside ? -1e9 : $slack_now}]
    set best_arrival $arrival_now
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    lassign [$input getAvgXY] found pin_x pin_y
    set buffer_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 15 * $dbu : [$box yMax] + 15 * $dbu}]
    set location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
    set name [string trim [regsub -all {\W+} [$inst getName] _] _]
    foreach net $candidates {
      if { $net == $own_net } {
        continue
      }
      set driver_arrival [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver $net] 0]] arrival_max_rise]
      if { $driver_arrival > $latest_allowed || $driver_arrival < $earliest_allowed - 0.35 } {
        continue
      }
      $input disconnect
      $input connect $net
      foreach chain $chains {
        set inserted [::insert_clock_chain $input $chain $location ${name}_clock_offset]
        lassign [::sram_read_timing $input $wires] arrival slack
        if { $arrival <= $latest_allowed && $arrival >= $earliest_allowed && $slack > $best_slack } {
          set best [list $net $chain]
          set best_slack $slack
          set best_arrival $arrival
        }
        ::remove_clock_chain $input $inserted $net
      }
      $input disconnect
      $input connect $own_net
    }

    # The best place found
    if { $best == {} } {
      ::sram_read_timing $input $wires
      if { $outside } {
        utl::warn FLW 959 [format "SRAM %s clock %.3f ns, read slack %.3f ns: no place within the budget (%.3f ns at the earliest)." \
          [$inst getName] $arrival_now $slack_now $earliest_allowed]
        continue
      }
      utl::info FLW 952 [format "SRAM %s clock %.3f ns, read slack %.3f ns: kept." \
        [$inst getName] $arrival_now $slack_now]
      continue
    }
    lassign $best net chain
    $input disconnect
    $input connect $net
    ::insert_clock_chain $input $chain $location ${name}_clock_offset
    ::remove_unloaded_offset_buffers $own_net
    lassign [::sram_read_timing $input $wires] arrival slack
    incr moved
    utl::info FLW 953 [format "SRAM %s clock %.3f ns, read slack %.3f ns: moved to %s%s, clock %.3f ns, read slack %.3f ns." \
      [$inst getName] $arrival_now $slack_now [$net getName] [expr {$chain == {} ? "" : " through [join $chain { and }]"}] \
      $arrival $slack]
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# A read register that a leaf of other registers clocks earlier than its
# SRAM's other read registers shortens its read. It moves to the leaf net of
# the same SRAM's read registers, behind the same clock root, whose arrival
# is nearest their mean, if that leaf has room (8 sinks) and lies within
# reach.
proc ::gather_read_registers { read_registers reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins {}
  set delays {}
  foreach cell $read_registers {
    set iterm [$cell findITerm CLK]
    lappend clock_pins $iterm
    lappend delays [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  }
  set mean [::mean $delays]
  set moved 0
  foreach iterm $clock_pins delay $delays {
    if { $delay >= $mean - 0.05 } {
      continue
    }
    set root [::clock_chain_root [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_error [expr {$mean - $delay}]
    foreach other $clock_pins other_delay $delays {
      set net [$other getNet]
      if { $net == [$iterm getNet] || [::clock_chain_root $net] != $root } {
        continue
      }
      if { [llength [$net getITerms]] > 8 } {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      if { abs($x - $other_x) + abs($y - $other_y) > $reach * $dbu } {
        continue
      }
      if { abs($other_delay - $mean) < $best_error } {
        set best $net
        set best_error [expr {abs($other_delay - $mean)}]
      }
    }
    if { $best != {} } {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

proc ::gather_all_read_registers { pattern reach wires } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" || ![string match $pattern [$master getName]] } {
      continue
    }
    if { ![regexp {^(.*\W)u_macro$} [$inst getName] -> prefix] } {
      continue
    }
    set registers {}
    foreach cell [$block getInsts] {
      if { [string first $prefix [$cell getName]] == 0
           && [regexp {^rdata\\?\[} [string range [$cell getName] [string length $prefix] end]]
           && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] } {
        lappend registers $cell
      }
    }
    set count [::gather_read_registers $registers $reach]
    estimate_parasitics -$wires
    utl::info FLW 955 "SRAM [$inst getName]: $count early read registers moved to later leaves."
    incr moved $count
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Falling-edge registers
# ----------------------------------------------------------------------------

# The tree check counts a falling-edge register from the falling edge at
# the clk pad, which the pad passes later than the rising edge, while the
# timer here counts it from the source edge. A falling-edge register with a
# clock inverter of its own (out_clk_q) is therefore placed advance ns
# ahead of the rising-edge registers' median in the timer's terms, which
# puts it near their middle in the tree check's.
proc ::advance_falling_registers { clock_name advance } {
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set rising {}
  set falling {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $edge == "rise" } {
      lappend rising $delay
    } else {
      lappend falling $pin
    }
  }
  set sorted [lsort -real $rising]
  set target [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] - $advance}]

  set moved 0
  foreach pin $falling {
    lassign [::clock_pin_delay $pin $half_period] delay edge
    set iterm [sta::sta_to_db_pin $pin]
    set inverter {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        set inverter [$load getInst]
      }
    }
    if { $inverter == {} || ![string match sg13g2_inv* [[$inverter getMaster] getName]]
         || [llength [[$iterm getNet] getITerms]] != 2 } {
      continue
    }
    set input [$inverter findITerm A]
    set base [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver [$input getNet]] 0]] arrival_max_fall]
    set best {}
    set best_error [expr {abs($delay - $target)}]
    set best_estimate $delay
    foreach net [::clock_ancestors [$input getNet]] {
      if { $net == [$input getNet] } {
        continue
      }
      set arrival [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver $net] 0]] arrival_max_fall]
      set estimate [expr {$delay - ($base - $arrival)}]
      if { abs($estimate - $target) < $best_error } {
        set best $net
        set best_error [expr {abs($estimate - $target)}]
        set best_estimate $estimate
      }
    }
    if { $best != {} } {
      $input disconnect
      $input connect $best
      incr moved
    }
    utl::info FLW 956 [format "Falling-edge %s at %.3f ns, target %.3f ns: %s." [get_full_name $pin] $delay $target \
      [expr {$best == {} ? "kept" : [format "moved to %s (%.3f ns)" [$best getName] $best_estimate]}]]
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Read register bands
# ----------------------------------------------------------------------------

# The bands of read_registers.tcl have served once the read registers are
# placed at their pins. They are released before the repairs, whose
# buffers would join a band's group and could be legalized outside it.
proc ::release_read_bands { } {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    if { [string match read_* [$region getName]] } {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
      incr released
    }
  }
  utl::info FLW 958 "$released read register bands released."
  return $released
}

# ----------------------------------------------------------------------------
# Window of the schedule
# ----------------------------------------------------------------------------

# The registers' clocks and the SRAMs' clocks share the skew budget, so the
# window's top is set by the other registers: the 99th percentile of the
# rising-edge registers other than the 2048x64 SRAMs' read registers, plus
# late_margin. Late leaves are pulled down to it, the read registers'
# leaves lifted up to it, and the SRAMs' clocks then placed within the
# budget below it.

proc ::read_register_cells { pattern } {
  set block [ord::get_db_block]
  set prefixes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && [string match $pattern [$master getName]]
         && [regexp {^(.*\W)u_macro$} [$inst getName] -> prefix] } {
      lappend prefixes $prefix
    }
  }
  set cells [dict create]
  foreach cell [$block getInsts] {
    foreach prefix $prefixes {
      if { [string first $prefix [$cell getName]] == 0
           && [regexp {^rdata\\?\[} [string range [$cell getName] [string length $prefix] end]]
           && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] } {
        dict set cells [$cell getName] $prefix
      }
    }
  }
  return $cells
}

# Latest register of each leaf net, of the read registers' leaves apart,
# and the window's top
proc ::schedule_window { clock_name pattern late_margin } {
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set read_cells [::read_register_cells $pattern]
  set others {}
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $edge != "rise" } {
      continue
    }
    set name [[$iterm getNet] getName]
    set read [dict exists $read_cells [$inst getName]]
    if { !$read } {
      lappend others $delay
    }
    if { ![dict exists $leaves $name] } {
      dict set leaves $name [list $delay $delay 0]
    }
    lassign [dict get $leaves $name] earliest latest reads
    dict set leaves $name [list [expr {min($earliest, $delay)}] [expr {max($latest, $delay)}] [expr {$reads + $read}]]
  }
  set sorted [lsort -real $others]
  set top [expr {[lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]] + $late_margin}]
  return [list $top $leaves]
}

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------

# A leaf buffer whose latest register lies after the window's top moves
# its input up the tree, to the net with the same edge behind the same root
# that brings that register latest but not after the top, where that net
# has room (8 loads).
proc ::pull_late_leaves { clock_name pattern late_margin wires } {
  set block [ord::get_db_block]
  lassign [::schedule_window $clock_name $pattern $late_margin] top leaves
  set moved 0
  set latest_all 0.0
  foreach name [lsort [dict keys $leaves]] {
    lassign [dict get $leaves $name] earliest latest reads
    set latest_all [expr {max($latest_all, $latest)}]
    if { $latest <= $top } {
      continue
    }
    lassign [::clock_net_driver [$block findNet $name]] driver_iterm
    if { $driver_iterm == {} } {
      continue
    }
    set leaf [$driver_iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv)} [[$leaf getMaster] getName]] } {
      continue
    }
    set input [$leaf findITerm A]
    set input_net [$input getNet]
    set base [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver $input_net] 0]] arrival_max_rise]
    set best {}
    set best_estimate -1e9
    foreach net [::clock_ancestors $input_net] {
      if { $net == $input_net || [llength [$net getITerms]] > 8 } {
        continue
      }
      set arrival [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver $net] 0]] arrival_max_rise]
      set estimate [expr {$latest - ($base - $arrival)}]
      if { $estimate <= $top && $estimate > $best_estimate } {
        set best $net
        set best_estimate $estimate
      }
    }
    if { $best != {} } {
      $input disconnect
      $input connect $best
      ::remove_unloaded_offset_buffers $input_net
      estimate_parasitics -$wires
      incr moved
      utl::info FLW 960 [format "Leaf %s (latest register %.3f ns, window top %.3f ns) moved to %s (%.3f ns)." \
        [$leaf getName] $latest $top [$best getName] $best_estimate]
    }
  }
  utl::info FLW 963 [format "Late leaves: %d moved, window top %.3f ns, latest register was %.3f ns." \
    $moved $top $latest_all]
  return $moved
}

# ----------------------------------------------------------------------------
# Read register leaves
# ----------------------------------------------------------------------------

# A leaf of read registers whose latest register lies more than lift_margin
# before the window's top gets a clock buffer of its own ahead of its leaf
# buffer, beside it: the size that brings the latest register nearest the
# top without passing it. This widens the read's offset without moving the
# SRAM's clock out of the budget.
proc ::lift_read_leaves { clock_name pattern late_margin lift_margin wires } {
  set block [ord::get_db_block]
  lassign [::schedule_window $clock_name $pattern $late_margin] top leaves
  set lifted 0
  foreach name [lsort [dict keys $leaves]] {
    lassign [dict get $leaves $name] earliest latest reads
    if { $reads == 0 || $latest >= $top - $lift_margin } {
      continue
    }
    set net [$block findNet $name]
    lassign [::clock_net_driver $net] driver_iterm
    if { $driver_iterm == {} } {
      continue
    }
    set leaf [$driver_iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv)} [[$leaf getMaster] getName]] } {
      continue
    }
    set probe [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set probe $iterm
      }
    }
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer_name [string trim [regsub -all {\W+} [$leaf getName] _] _]_clock_lift
    set best {}
    set best_latest $latest
    set probe_now [get_property [sta::db_to_sta_pin $probe] arrival_max_rise]
    # Chains in rising order of delay, tried until one passes the top
    foreach chain {{sg13g2_buf_8} {sg13g2_buf_4} {sg13g2_buf_2} {sg13g2_buf_4 sg13g2_buf_4}
                   {sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
                   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4}} {
      set parent [$input getNet]
      set inserted [::insert_clock_chain $input $chain $location $buffer_name]
      estimate_parasitics -$wires
      set shift [expr {[get_property [sta::db_to_sta_pin $probe] arrival_max_rise] - $probe_now}]
      ::remove_clock_chain $input $inserted $parent
      estimate_parasitics -$wires
      # The probe's shift moves the leaf's latest register alike
      set new_latest [expr {$latest + $shift}]
      if { $new_latest > $top } {
        break
      }
      if { $new_latest > $best_latest } {
        set best $chain
        set best_latest $new_latest
      }
    }
    if { $best != {} } {
      ::insert_clock_chain $input $best $location $buffer_name
      estimate_parasitics -$wires
      incr lifted
      utl::info FLW 964 [format "Read register leaf %s (latest register %.3f ns, window top %.3f ns) lifted through %s (%.3f ns)." \
        [$leaf getName] $latest $top [join $best { and }] $best_latest]
    }
  }
  utl::info FLW 965 [format "Read register leaves: %d lifted, window top %.3f ns." $lifted $top]
  return $lifted
}
