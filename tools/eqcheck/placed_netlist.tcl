# ============================================================================
# placed_netlist.tcl  Netlist of a placed DEF for equivalence
# ============================================================================

# The flow platform's technology LEF holds the via rules of the power grid.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $env(PLACED_MACROS) {
    read_lef $sram/lef/$macro.lef
}

read_def $env(PLACED_DEF)
set block [ord::get_db_block]

# The checker takes pads for boxes, so scan_en would reach the scan flops as
# a free value from behind its pad. This copy feeds their scan enables from
# the port itself. Clock gates keep their test enables where the layout has
# them, behind the pad as in the RTL, so a gate on the wrong source differs.
set bypass_net [odb::dbNet_create $block eqcheck_scan_en_bypass]
set bypass [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eqcheck_scan_en_bypass]
[$bypass findITerm A] connect [[$block findBTerm scan_en] getNet]
[$bypass findITerm X] connect $bypass_net
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    $enable disconnect
    $enable connect $bypass_net
    incr scan_flops
}
puts "scan flops fed from the scan_en port: $scan_flops"

# Lockup latches feed only scan inputs, which scan_en low shuts out. They
# have no partner in the RTL, so this copy holds their outputs low.
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
foreach inst [$block getInsts] {
    if {![string match sg13g2_dl* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Q] getNet]
    set scan_only 1
    foreach load [$net getITerms] {
        if {$load ne [$inst findITerm Q] && [[$load getMTerm] getName] ne "SCD"} { set scan_only 0 }
    }
    if {!$scan_only} continue
    [$inst findITerm Q] disconnect
    set tie [odb::dbInst_create $block $tie_low [$inst getName]_held]
    [$tie findITerm L_LO] connect $net
    odb::dbInst_destroy $inst
}

# Bond pads, pad fillers, corners and core fillers have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match bondpad_* $name] || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"
            || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $env(PLACED_NETLIST)
