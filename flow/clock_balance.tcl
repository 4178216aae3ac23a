# ============================================================================
# clock_balance.tcl  Earlier taps for late falling-edge registers
# ============================================================================

# The clk pad passes a falling edge about 0.4 ns later than a rising one,
# and the tree builder balances the rising edges only, so registers on the
# falling edge (out_clk_q) come out late. Each such register keeps its own
# clock inverter, whose input moves up the tree to the net that brings the
# register nearest the mean arrival of the others. Arrivals are read in the
# functional mode alone, before the shift mode with its longer period joins.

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
  set target [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set latest [tcl::mathfunc::max {*}$delays]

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
      utl::info FLW 961 [format "Clock of %s moved to %s (%.3f ns late, mean %.3f ns)." \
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
