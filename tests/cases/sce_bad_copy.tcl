# ============================================================================
# sce_bad_copy.tcl  One gate test enable on test_mode, one tied low
# ============================================================================

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $gate_master } { lappend gates [$inst getName] }
}
set gates [lsort $gates]

set test_mode_net {}
foreach pad_pin [[[$block findBTerm test_mode] getNet] getITerms] {
  set pad_output [[$pad_pin getInst] findITerm p2c]
  if { $pad_output ne "NULL" } { set test_mode_net [$pad_output getNet] }
}

set tie_net {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_tielo" && [[$inst findITerm L_LO] getNet] ne "NULL" } {
    set tie_net [[$inst findITerm L_LO] getNet]
    break
  }
}
if { $test_mode_net eq {} || $tie_net eq {} || [llength $gates] < 2 } {
  puts "sce_bad_copy: no test_mode net, tie net or two gates"
  exit 2
}

set first [[$block findInst [lindex $gates 0]] findITerm SCE]
$first disconnect
$first connect $test_mode_net
set second [[$block findInst [lindex $gates 1]] findITerm SCE]
$second disconnect
$second connect $tie_net
puts "sce_bad_copy: [lindex $gates 0] on [$test_mode_net getName], [lindex $gates 1] on [$tie_net getName]"
