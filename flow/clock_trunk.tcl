# ============================================================================
# clock_trunk.tcl  Placed clock trunk from the clk pad to channel 1
# ============================================================================

# The trunk runs from the clk pad down the west ring channel to the height
# of channel 1 and east along it to the central gap, with a buffer about
# every 0.5 mm. Its cells are kept untouched, so the tree builder starts
# below the tap and still balances the gated branches against the rest,
# which it does not for nets named by -clk_nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_cell sg13g2_buf_16
set trunk_step 500.0
set ring_offset 50.0

proc ::trunk_macro { block wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp "(^|\\W)${wrapper}\\W+u_macro\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 971 "No SRAM of $wrapper for the clock trunk."
}

proc ::trunk_pad_net { block port pin } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] } {
      return [[$pad findITerm $pin] getNet]
    }
  }
  utl::error FLW 972 "Port $port has no pad for the clock trunk."
}

# ----------------------------------------------------------------------------
# Route of the trunk
# ----------------------------------------------------------------------------

# Channel 1 lies between the north and middle SRAM rows, and the central gap
# between the two SRAMs of the middle row.
set north [[::trunk_macro $block u_state_ram] getBBox]
set middle_west [[::trunk_macro $block u_mean_ram] getBBox]
set middle_east [[::trunk_macro $block u_spread_ram] getBBox]
set channel_y [expr {([$north yMin] + [$middle_west yMax]) / 2.0 / $dbu}]
set gap_x [expr {([$middle_west xMax] + [$middle_east xMin]) / 2.0 / $dbu}]
set ring_x [expr {[$core xMin] / double($dbu) + $ring_offset}]

set root [::trunk_pad_net $block clk p2c]
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad_y [expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}]
  }
}
set start_y [expr {min($pad_y, [$core yMax] / double($dbu) - $ring_offset)}]

set stops [list [list $ring_x $start_y]]
set steps [expr {max(1, int(ceil(($start_y - $channel_y) / $trunk_step)))}]
for {set i 1} {$i <= $steps} {incr i} {
  lappend stops [list $ring_x [expr {$start_y - ($start_y - $channel_y) * $i / $steps}]]
}
set steps [expr {max(1, int(ceil(($gap_x - $ring_x) / $trunk_step)))}]
for {set i 1} {$i <= $steps} {incr i} {
  lappend stops [list [expr {$ring_x + ($gap_x - $ring_x) * $i / $steps}] $channel_y]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Every load of the pad's net moves to the tap, the output of the last
# buffer.
set loads {}
foreach iterm [$root getITerms] {
  if { ![$iterm isOutputSignal] } {
    lappend loads $iterm
  }
}
set master [[ord::get_db] findMaster $trunk_cell]
set net $root
set index 0
foreach stop $stops {
  lassign $stop x y
  set buffer [odb::dbInst_create $block $master "clock_trunk_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr index
}
foreach iterm $loads {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $load setDoNotTouch $kept
}
global_connect
detailed_placement
for {set i 0} {$i < $index} {incr i} {
  set_dont_touch [get_cells clock_trunk_$i]
}
utl::info FLW 973 [format "Clock trunk of %d buffers from the clk pad to (%.0f, %.0f) um." \
  $index $gap_x $channel_y]
