# ============================================================================
# clock_balance.tcl  Earlier taps for late falling-edge registers
# ============================================================================

# The clk pad passes a falling edge about 0.4 ns later than a rising one,
# and the tree builder balances the rising edges only, so registers on the
# falling edge (out_clk_q) come out late. Each such register keeps its own
# clock inverter, whose input moves up the tree to the net that brings the
# register nearest the middle of the others' arrivals, where it widens the
# skew least. Arrivals are read in the functional mode alone, before the shift mode with its longer period joins.

proc ::clock_pin_delay { pin half_period } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival >= $half_period } {
    return [list [expr {$arrival - $half_period}] fall]
  }
  return [list $arrival rise]
}

proc ::balance_falling_registers { clock_name late_margin } {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]

  set delays {}
  set falling {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $edge == "rise" } {
      lappend delays $delay
    } else {
      lappend falling $pin
    }
  }
  if { [llength $delays] == 0 } {
    return 0
  }
  # The latest 1% are left out of the range, because they lie below gates
  # that are balanced again on the global routes.
  set sorted [lsort -real $delays]
  set latest [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
  set target [expr {([lindex $sorted 0] + $latest) / 2.0}]

  set moved 0
  foreach pin $falling {
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $delay <= $latest + $late_margin } {
      continue
    }

    # The register's own inverter, and the chain of tree cells above it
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
    set best_error 1e9
    set net [$input getNet]
    set parity 0
    while { 1 } {
      lassign [::clock_net_driver $net] driver_iterm
      if { $driver_iterm == {} } {
        break
      }
      set driver [$driver_iterm getInst]
      set master [[$driver getMaster] getName]
      if { $parity == 0 && $net != [$input getNet] } {
        set arrival [get_property [sta::db_to_sta_pin $driver_iterm] arrival_max_fall]
        set estimate [expr {$delay - ($base - $arrival)}]
        set error [expr {abs($estimate - $target)}]
        if { $error < $best_error } {
          set best $net
          set best_error $error
        }
      }
      if { [regexp {^sg13g2_buf} $master] } {
        set net [[$driver findITerm A] getNet]
      } elseif { [regexp {^sg13g2_inv} $master] } {
        set net [[$driver findITerm A] getNet]
        set parity [expr {1 - $parity}]
      } else {
        break
      }
    }
    if { $best != {} && $best_error < abs($delay - $target) } {
      $input disconnect
      $input connect $best
      utl::info FLW 961 [format "Clock of %s moved to %s (%.3f ns late, middle %.3f ns)." \
        [get_full_name $pin] [$best getName] $delay $target]
      incr moved
    }
  }
  return $moved
}

proc ::clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list $iterm]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder balances a clock gate's branch against the free registers
# only coarsely, and a small branch can come out a few hundred ps late. Each
# branch whose latest register is later than the free registers' latest, or
# whose mean is later than theirs, by more than late_margin moves its gate's
# clock input up the tree, to the net that brings the branch's mean arrival
# nearest that of the free registers.

proc ::clock_gate_of { iterm } {
  set net [$iterm getNet]
  for { set level 0 } { $level < 40 } { incr level } {
    lassign [::clock_net_driver $net] driver_iterm
    if { $driver_iterm == {} } {
      return {}
    }
    set driver [$driver_iterm getInst]
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      return $driver
    }
    if { ![regexp {^sg13g2_(buf|inv)} $master] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc ::mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::balance_gated_branches { clock_name late_margin } {
  set clock [get_clocks $clock_name]
  set half_period [expr {[get_property $clock period] / 2.0}]

  set free {}
  array set branch {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property $pin clocks] != $clock } {
      continue
    }
    lassign [::clock_pin_delay $pin $half_period] delay edge
    if { $edge != "rise" } {
      continue
    }
    set gate [::clock_gate_of [sta::sta_to_db_pin $pin]]
    if { $gate == {} } {
      lappend free $delay
    } else {
      lappend branch([$gate getName]) $delay
    }
  }
  if { [llength $free] == 0 } {
    return 0
  }
  set free_latest [tcl::mathfunc::max {*}$free]
  set free_mean [::mean $free]

  set block [ord::get_db_block]
  set moved 0
  foreach name [lsort [array names branch]] {
    set latest [tcl::mathfunc::max {*}$branch($name)]
    set offset [expr {[::mean $branch($name)] - $free_mean}]
    if { $latest <= $free_latest + $late_margin && $offset <= $late_margin } {
      continue
    }

    # Nets above the gate's clock input, with the same edge
    set input [[$block findInst $name] findITerm CLK]
    set net [$input getNet]
    set base [get_property [sta::db_to_sta_pin [lindex [::clock_net_driver $net] 0]] arrival_max_rise]
    set best {}
    set best_error [expr {abs($offset)}]
    set parity 0
    while { 1 } {
      lassign [::clock_net_driver $net] driver_iterm
      if { $driver_iterm == {} } {
        break
      }
      set driver [$driver_iterm getInst]
      set master [[$driver getMaster] getName]
      if { $parity == 0 && $net != [$input getNet] } {
        set arrival [get_property [sta::db_to_sta_pin $driver_iterm] arrival_max_rise]
        set error [expr {abs($offset - ($base - $arrival))}]
        if { $error < $best_error } {
          set best $net
          set best_error $error
        }
      }
      if { [regexp {^sg13g2_buf} $master] } {
        set net [[$driver findITerm A] getNet]
      } elseif { [regexp {^sg13g2_inv} $master] } {
        set net [[$driver findITerm A] getNet]
        set parity [expr {1 - $parity}]
      } else {
        break
      }
    }
    if { $best != {} } {
      $input disconnect
      $input connect $best
      utl::info FLW 962 [format "Clock of gate %s moved to %s (branch %.3f ns late on average, latest %.3f ns)." \
        $name [$best getName] $offset $latest]
      incr moved
    }
  }
  return $moved
}
