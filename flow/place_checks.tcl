# ============================================================================
# place_checks.tcl  Legality, supply and constraint checks after placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set errors 0

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added by repair and by the scan stitch join the supplies here.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      utl::warn FLW 941 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  incr errors
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    utl::warn FLW 942 "Grid of $net: $message"
    incr errors
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MX} } {
    utl::warn FLW 943 "Macro $name is placed [$inst getOrient]; only R0 and MX are allowed."
    incr errors
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid } {
    utl::warn FLW 944 "Macro $name is off the manufacturing grid."
    incr errors
  }
  set core [$block getCoreArea]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 945 "Macro $name lies outside the core."
    incr errors
  }
  if { ![$inst isFixed] } {
    utl::warn FLW 946 "Macro $name is not fixed."
    incr errors
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::warn FLW 947 "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
      incr errors
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

if { [catch { check_placement -verbose } message] } {
  utl::warn FLW 948 "Placement: $message"
  incr errors
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup_check.tcl]
foreach finding [::untimed_findings] {
  utl::warn FLW 949 "Constraints: $finding"
  incr errors
}

if { $errors > 0 } {
  utl::error FLW 940 "$errors placement checks failed."
}
puts "Placement checks passed."
