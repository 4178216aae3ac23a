# ============================================================================
# write_sdf.tcl  Delays and netlist of the routed chip at one corner
# ============================================================================

set corner $::env(SDF_CORNER)
set libraries [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SDF_ODB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules are nominal, so both corners take the same
# wires and differ in their cells only.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SDF_SPEF)
read_spef $::env(SDF_SPEF)

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

write_sdf -divider / -digits 4 $::env(SDF_FILE)
report_checks -path_delay max -to [get_ports {out_data[*] out_valid out_type}] \
  -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -to [get_ports {out_data[*] out_valid out_type}] \
  -group_path_count 1 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Bond pads, pad fillers, corners and core fillers have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if { [string match bondpad_* $name] || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"
         || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(SDF_NETLIST)
puts "write sdf $corner: [llength [get_cells *]] instances"
puts "physical cells left out: [lsort $physical]"
