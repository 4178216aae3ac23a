# ============================================================================
# outline.tcl  Die and core outline from the netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Area of cells and macros
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because they are swapped
# right after the floorplan and the core must hold the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isCore] } {
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf}]]
    if { [string match sg13g2_df* [$master getName]] && $twin != "NULL" } {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core side
# ----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty CORE_SIDE] } {
  set core_side $::env(CORE_SIDE)
} else {
  set core_side [expr {sqrt(($cell_area + $macro_area) / $::env(CORE_TARGET_UTILIZATION))}]
}

# Core corners are kept on the row and site grid so that the macro
# coordinates of the floorplan land on it too.
set site_width 0.48
set row_height 3.78
set frame [expr {$::env(CORE_RING_SPACE) + $::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) \
  + $::env(IO_SEALRING_OFFSET)}]
set core_x [expr {ceil($frame / $site_width) * $site_width}]
set core_y [expr {ceil($frame / $row_height) * $row_height}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set die_side [expr {max($core_width + 2 * $core_x, $core_height + 2 * $core_y)}]
set die_side [expr {ceil($die_side / 0.01) * 0.01}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_side]
puts [format "Outline: utilization %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
