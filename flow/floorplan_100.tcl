# ============================================================================
# floorplan_100.tcl  Floorplan of the 100 MHz grade
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] read_registers.tcl]
