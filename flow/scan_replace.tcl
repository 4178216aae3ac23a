# ============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ============================================================================

# The swap is done on the database before the grid is built, because the
# stock scan replacement crashes on this kit once the grid exists.
# Each scan input is tied to its own data input until the chains are
# stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 921 "The netlist has no scan_en port."
}
set scan_enable {}
foreach iterm [[$scan_enable_port getNet] getITerms] {
  set pad [$iterm getInst]
  if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] } {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable == {} || $scan_enable == "NULL" } {
  utl::error FLW 922 "The scan_en pad drives no net."
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_df* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin_name [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 923 "Flop $name ([[$inst getMaster] getName]) has no scan twin."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if { [dict exists $connections D] } {
    [$scan_flop findITerm SCD] connect [dict get $connections D]
  }
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_df* [[$inst getMaster] getName]] } {
    incr remaining
  }
}
if { $remaining > 0 } {
  utl::error FLW 924 "$remaining flops were not swapped for scan flops."
}
puts "Scan: $swapped flops swapped for scan flops"
