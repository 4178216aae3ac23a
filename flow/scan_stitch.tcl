# ============================================================================
# scan_stitch.tcl  Stitch 16 scan chains by location
# ============================================================================

# Chain k runs from the capture register of din[k] to the pad register of
# out_data[k]. The flops between are ordered along a Hilbert curve over the
# core and cut into 16 runs of equal length, and each run joins the chain
# whose ends lie closest to it.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The pad ring places every port, so the flow skips its placement without
# ports and the chains need one of their own.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
# Pads and chain ends
# ----------------------------------------------------------------------------

proc ::scan_pad_pin { block port pin } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "The netlist has no port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] } {
      return [$pad findITerm $pin]
    }
  }
  utl::error FLW 932 "Port $port has no pad cell."
}

proc ::scan_flops_on { net pin } {
  set flops {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == $pin && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

set chain_first {}
set chain_last {}
for {set k 0} {$k < $chain_count} {incr k} {
  set input_net [[::scan_pad_pin $block "din\[$k\]" p2c] getNet]
  set first [::scan_flops_on $input_net D]
  if { [llength $first] != 1 } {
    utl::error FLW 933 "din\[$k\] feeds [llength $first] registers, not exactly one capture register."
  }
  set output_net [[::scan_pad_pin $block "out_data\[$k\]" c2p] getNet]
  set last [::scan_flops_on $output_net Q]
  if { [llength $last] != 1 } {
    utl::error FLW 934 "out_data\[$k\] is driven by [llength $last] registers, not by its pad register."
  }
  lappend chain_first [lindex $first 0]
  lappend chain_last [lindex $last 0]
}

# ----------------------------------------------------------------------------
# Clock edge of each flop in shift
# ----------------------------------------------------------------------------

# A flop clocked through an odd number of inverters takes the falling edge.
# At a clock mux the input that leads back to the clk pad is followed, since
# in shift every register runs on clk.
set clock_pad [[::scan_pad_pin $block clk p2c] getInst]
set ::scan_clock_pad [$clock_pad getName]
array unset ::scan_clock_trace

proc ::scan_clock_source { net } {
  if { [info exists ::scan_clock_trace([$net getId])] } {
    return $::scan_clock_trace([$net getId])
  }
  set result {none 0}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] == $::scan_clock_pad } {
      set result {clk 0}
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set result [::scan_clock_source [[$inst findITerm A] getNet]]
    } elseif { [regexp {^sg13g2_inv} $master] } {
      lassign [::scan_clock_source [[$inst findITerm A] getNet]] source parity
      set result [list $source [expr {1 - $parity}]]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set result [::scan_clock_source [[$inst findITerm CLK] getNet]]
    } elseif { [regexp {^sg13g2_mux2} $master] } {
      foreach pin {A1 A0} {
        set input [[$inst findITerm $pin] getNet]
        if { $input != "NULL" } {
          set trace [::scan_clock_source $input]
          if { [lindex $trace 0] == "clk" } {
            set result $trace
            break
          }
        }
      }
    } else {
      utl::error FLW 935 "Clock net [$net getName] is driven by [$inst getName] ($master), which the scan stitch cannot trace."
    }
  }
  set ::scan_clock_trace([$net getId]) $result
  return $result
}

set rising_count 0
set falling {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [::scan_clock_source [[$inst findITerm CLK] getNet]] source parity
  if { $source != "clk" } {
    utl::error FLW 936 "Flop [$inst getName] does not take clk in shift."
  }
  if { $parity } {
    lappend falling [$inst getName]
  } else {
    incr rising_count
  }
}

# ----------------------------------------------------------------------------
# Order along the core
# ----------------------------------------------------------------------------

proc ::scan_hilbert { x y bits } {
  set size [expr {1 << $bits}]
  set index 0
  for {set s [expr {$size >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc ::scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ends [concat $chain_first $chain_last]
set core [$block getCoreArea]
set bits 10
set scale [expr {double((1 << $bits) - 1) / max([$core dx], [$core dy])}]
set keyed {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $ends } {
    continue
  }
  lassign [::scan_center $inst] x y
  set hx [expr {int(($x - [$core xMin]) * $scale)}]
  set hy [expr {int(($y - [$core yMin]) * $scale)}]
  lappend keyed [list [::scan_hilbert [expr {max(0, $hx)}] [expr {max(0, $hy)}] $bits] $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend ordered [lindex $item 1]
}

# ----------------------------------------------------------------------------
# Runs to chains
# ----------------------------------------------------------------------------

set total [llength $ordered]
set runs {}
for {set r 0} {$r < $chain_count} {incr r} {
  set from [expr {$r * $total / $chain_count}]
  set to [expr {($r + 1) * $total / $chain_count - 1}]
  lappend runs [lrange $ordered $from $to]
}

proc ::scan_distance { a b } {
  lassign [::scan_center $a] ax ay
  lassign [::scan_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Greedy matching on the added wire: the cheapest pair of chain and run is
# joined first, and a run may be walked in either direction.
set options {}
for {set k 0} {$k < $chain_count} {incr k} {
  for {set r 0} {$r < $chain_count} {incr r} {
    set run [lindex $runs $r]
    set head [lindex $run 0]
    set tail [lindex $run end]
    set forward [expr {[::scan_distance [lindex $chain_first $k] $head] + [::scan_distance $tail [lindex $chain_last $k]]}]
    set backward [expr {[::scan_distance [lindex $chain_first $k] $tail] + [::scan_distance $head [lindex $chain_last $k]]}]
    lappend options [list [expr {min($forward, $backward)}] $k $r [expr {$backward < $forward}]]
  }
}
array unset chain_run
set used_runs {}
foreach option [lsort -real -index 0 $options] {
  lassign $option cost k r reverse
  if { [info exists chain_run($k)] || $r in $used_runs } {
    continue
  }
  set run [lindex $runs $r]
  set chain_run($k) [expr {$reverse ? [lreverse $run] : $run}]
  lappend used_runs $r
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A falling-edge flop behind a rising-edge one gets a lockup latch, open while
# the clock is low, so that it shifts one full stage and not half of one.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0
set falling_names [lsort $falling]

proc ::scan_output_net { block inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [concat [list [lindex $chain_first $k]] $chain_run($k) [list [lindex $chain_last $k]]]
  set previous {}
  foreach inst $chain {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    if { $previous == {} } {
      $scan_in connect [[::scan_pad_pin $block "din\[$k\]" p2c] getNet]
      set previous $inst
      continue
    }
    set source_net [::scan_output_net $block $previous]
    set is_falling [expr {[lsearch -sorted $falling_names [$inst getName]] >= 0}]
    set was_falling [expr {[lsearch -sorted $falling_names [$previous getName]] >= 0}]
    if { $is_falling && !$was_falling } {
      lassign [::scan_center $inst] x y
      set name "scan_lockup_$latch_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set latch_out [odb::dbNet_create $block "${name}_q"]
      set tie_out [odb::dbNet_create $block "${name}_reset_b"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      [$tie findITerm L_HI] connect $tie_out
      [$latch findITerm RESET_B] connect $tie_out
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set_dont_touch [list [get_cells $name] [get_cells ${name}_tie]]
      set source_net $latch_out
      incr latch_count
    }
    $scan_in connect $source_net
    set previous $inst
  }
  puts [format "Scan: chain %2d  %5d flops  %s -> %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts "Scan: $chain_count chains, [expr {$rising_count + [llength $falling]}] flops, [llength $falling] on the falling edge, $latch_count lockup latches"
