# ============================================================================
# regions.tcl  Placement regions of the east column and the tap stations
# ============================================================================

# The plan puts the SPI slave and the registers at the north end of the
# east column, tap station A at the east end of channel 1 and station B at
# the southeast, where the tap bus turns from the east column into the
# south strip. Without regions the placer pulls them into the south strip
# and leaves the east column empty. The regions are taken from the placed
# SRAMs, so they follow the outline. They are inclusive: the units must
# stay inside, and other cells and the buffers of later repairs may use the
# same rows. In the derivative the fraction banks take the north end of the
# column, so the SPI slave and the registers move to its middle and the
# bank-end registers are held in the channel between the banks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring [expr {round(100.0 * $dbu)}]
set gap  [expr {round(40.0 * $dbu)}]

proc ::region_macro { block wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp "(^|\\W)${wrapper}\\W+u_macro\$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 921 "No SRAM of wrapper $wrapper for the placement regions."
}

# Box edges from the SRAM rows: the north row's lower edge, the middle
# row's upper edge and the east edge of the north row.
set north_row  [[::region_macro $block u_energy_ram] getBBox]
set state_box  [[::region_macro $block u_state_ram] getBBox]
if { [$state_box xMax] > [$north_row xMax] } {
  set north_row $state_box
}
set middle_row [[::region_macro $block u_spread_ram] getBBox]
set column_x0  [expr {[$north_row xMax] + $gap}]
set column_x1  [expr {[$core xMax] - $ring}]
set channel_y0 [$middle_row yMax]
set channel_y1 [$north_row yMin]
set station_depth [expr {round(200.0 * $dbu)}]

# name  units  box (x0 y0 x1 y1)
set region_plan [list \
  east_column_north {u_spi u_regs} \
    [list $column_x0 $channel_y1 $column_x1 [expr {[$core yMax] - $ring}]] \
  tap_station_a {u_station_a} \
    [list [expr {[$north_row xMax] - $station_depth}] $channel_y0 [$north_row xMax] $channel_y1] \
  tap_station_b {u_station_b} \
    [list $column_x0 [$middle_row yMin] $column_x1 [expr {[$middle_row yMin] + $station_depth}]]]

if { [env_var_exists_and_non_empty FLOORPLAN_VARIANT] } {
  set upper_bank [[::region_macro $block u_frac_ram0] getBBox]
  set lower_bank [[::region_macro $block u_frac_ram1] getBBox]
  set region_plan [lreplace $region_plan 0 2 \
    east_column_middle {u_spi u_regs} \
      [list $column_x0 [expr {[$middle_row yMin] + $station_depth + $gap}] \
            $column_x1 [expr {[$lower_bank yMin] - $gap}]] \
    bank_channel {g_fraction.u_frac_port} \
      [list [$upper_bank xMin] [$lower_bank yMax] [$upper_bank xMax] [$upper_bank yMin]]]
}

foreach {name units box} $region_plan {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if { [regexp "^u_core\\W+${unit}\\W" [$inst getName]] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 922 "Region $name holds no cell of $units."
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 923 [format "Region %s: %d cells of %s in (%.1f %.1f) (%.1f %.1f) um" \
    $name $count $units [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
