# ============================================================================
# shift_netlist.tcl  Netlist of a placed DEF with test pads bypassed
# ============================================================================

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $env(SHIFT_NETLIST_MACROS) {
    read_lef $sram/lef/$macro.lef
}

read_def $env(SHIFT_NETLIST_DEF)
set block [ord::get_db_block]

# Pads are boxes to the equivalence checker, so a constant on scan_en or
# test_mode would stop at its pad. A buffer from the port drives each pad's
# core net instead, which keeps the layout's own scan enable and test mode
# trees in the netlist.
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach port {scan_en test_mode} {
    set pad_net [[$block findBTerm $port] getNet]
    set core_net NULL
    foreach iterm [$pad_net getITerms] {
        set p2c [[$iterm getInst] findITerm p2c]
        if {$p2c eq "NULL"} continue
        set core_net [$p2c getNet]
        $p2c disconnect
    }
    if {$core_net eq "NULL"} {
        error "no input pad found on port $port"
    }
    set bypass [odb::dbInst_create $block $buffer shift_${port}_bypass]
    [$bypass findITerm A] connect $pad_net
    [$bypass findITerm X] connect $core_net
    puts "bypassed pad of $port: [$core_net getName] with [expr {[llength [$core_net getITerms]] - 1}] loads"
}

# Physical cells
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
write_verilog -remove_cells $physical $env(SHIFT_NETLIST)
