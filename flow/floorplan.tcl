# ============================================================================
# floorplan.tcl  SRAM placement, halos and scan flop swap
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Positions are from the core's lower left corner and are rounded up onto
# the row and site grid. The north row hangs 100 um below the core's top
# edge, and the event queue sits 100 um from its east edge, so both follow
# the outline. R0 puts the pins on the lower edge and MX on the upper edge.
set ring 100.0
set site_width 0.48
set row_height 3.78
set north_y [expr {floor(($core_height - $ring - 626.7) / $row_height) * $row_height}]
set east_x [expr {floor(($core_width - $ring - 784.48) / $site_width) * $site_width}]
set state_x 100.0
set energy_x 944.0

# The derivative's swapped variant puts the state SRAM next to the
# fraction banks.
set variant [expr {[env_var_exists_and_non_empty FLOORPLAN_VARIANT] ? $::env(FLOORPLAN_VARIANT) : "base"}]
switch $variant {
  base     -
  proposal {}
  swapped  { lassign [list $energy_x $state_x] state_x energy_x }
  default  { utl::error FLW 913 "Unknown floorplan variant $variant." }
}

set sram_plan [list \
  u_state_ram  $state_x  $north_y R0 \
  u_energy_ram $energy_x $north_y R0 \
  u_mean_ram   100.0    540.0    MX \
  u_spread_ram 944.0    540.0    MX \
  u_run_ram0   100.0    100.0    MX \
  u_run_ram1   556.8    100.0    MX \
  u_track_ram  100.0    435.6    R0 \
  u_event_ram  $east_x  100.0    MX]

# The derivative's fraction banks stack against the core's northeast
# corner, their pins facing a channel of 80 um that holds the bank-end
# registers.
if { $variant != "base" } {
  set bank_channel 80.0
  set bank_x [expr {floor(($core_width - $ring - 416.64) / $site_width) * $site_width}]
  set upper_bank_y [expr {floor(($core_height - $ring - 336.46) / $row_height) * $row_height}]
  set lower_bank_y [expr {$upper_bank_y - $bank_channel - 336.46}]
  lappend sram_plan \
    u_frac_ram0  $bank_x  $upper_bank_y R0 \
    u_frac_ram1  $bank_x  $lower_bank_y MX
}

set placed {}
foreach {wrapper x y orient} $sram_plan {
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp "(^|\\W)${wrapper}\\W+u_macro\$" [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 911 "SRAM wrapper $wrapper matches [llength $matches] macros."
  }
  set inst [lindex $matches 0]
  set x [expr {$core_x + ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_y + ceil($y / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    incr macro_count
  }
}
if { $macro_count != [llength $placed] } {
  utl::error FLW 912 "The netlist has $macro_count macros and the floorplan places [llength $placed]."
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]
