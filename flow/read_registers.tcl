# ============================================================================
# read_registers.tcl  Read registers beside the 2048x64 SRAM outputs
# ============================================================================

# A 2048x64 read takes about 9.5 ns at the slow corner, so at a 10 ns clock
# its read register must sit at the data output pins: a wire and a repair
# buffer across the channel cost the read 0.1 to 0.2 ns. Each SRAM's read
# registers are held in a band along its pin edge, outside the halo, and
# the placer lines each up with its own pin. The band is inclusive, so
# other cells may share its rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round(22.68 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" || ![string match RM_IHPSG13_1P_2048x64* [$master getName]] } {
    continue
  }
  if { ![regexp {^(.*\W)u_macro$} [$inst getName] -> prefix] } {
    utl::error FLW 940 "SRAM [$inst getName] has no wrapper."
  }

  # Pin edge from the data outputs
  set pins_x {}
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend pins_x $x
      lappend pins_y $y
    }
  }
  if { [llength $pins_x] != 64 } {
    utl::error FLW 941 "SRAM [$inst getName] shows [llength $pins_x] data outputs, not 64."
  }
  set box [$inst getBBox]
  set pin_y [::tcl::mathfunc::min {*}$pins_y]
  set x0 [expr {[::tcl::mathfunc::min {*}$pins_x] - $reach}]
  set x1 [expr {[::tcl::mathfunc::max {*}$pins_x] + $reach}]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }

  # Band and its registers
  set name "read_[string trim [regsub -all {\W+} $prefix _] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [$block getInsts] {
    if { [string first $prefix [$cell getName]] == 0
         && [regexp {^rdata\\?\[} [string range [$cell getName] [string length $prefix] end]]
         && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] } {
      $group addInst $cell
      incr count
    }
  }
  if { $count != 64 } {
    utl::error FLW 942 "SRAM [$inst getName] has $count read registers, not 64."
  }
  utl::info FLW 943 [format "Region %s: %d read registers in (%.1f %.1f) (%.1f %.1f) um" $name $count \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
