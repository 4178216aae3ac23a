# ============================================================================
# scan_netlist.tcl  Scan chain lengths and netlist of the placed DEF
# ============================================================================

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
# The level's SRAMs, as its design file lists them
if {![info exists env(SCAN_MACROS)] || [llength $env(SCAN_MACROS)] == 0} {
    error "SCAN_MACROS names no SRAM"
}
foreach macro $env(SCAN_MACROS) {
    read_lef $sram/lef/$macro.lef
}

read_def $env(SCAN_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

proc pad_of { block port } {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $port has no pad cell"
}

proc driver_of { net } {
    if {$net eq "NULL"} {
        return NULL
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Each chain is walked back from its scan output along the scan data inputs,
# through buffers and lockup latches. A latch is no shift stage of its own,
# since it only makes the falling-edge flop behind it a whole stage.
set flop_total 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flop_total
    }
}

set chain_count 16
set lengths {}
set latches {}
array unset on_chain
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in_pad  [pad_of $block "din\[$k\]"]
    set scan_out_pad [pad_of $block "out_data\[$k\]"]
    set net [[$scan_out_pad findITerm c2p] getNet]
    set length 0
    set latch_count 0
    set inversions 0
    while {1} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} {
            error "chain $k is open after $length flops"
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $scan_in_pad} {
            break
        } elseif {[string match sg13g2_sdf* $master]} {
            if {[info exists on_chain([$inst getName])]} {
                error "flop [$inst getName] is met twice, on chains $on_chain([$inst getName]) and $k"
            }
            set on_chain([$inst getName]) $k
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq* $master]} {
            incr latch_count
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $k passes [$inst getName] ($master), which is no chain element"
        }
        if {$length > $flop_total} {
            error "chain $k loops"
        }
    }
    # Timing repair may split a scan hop into inverter pairs. The shift
    # check compares bits unchanged, so a chain must invert an even number
    # of times.
    if {$inversions % 2} {
        error "chain $k inverts its data ($inversions inverters)"
    }
    lappend lengths $length
    lappend latches $latch_count
}

set chained [array size on_chain]
if {$chained != $flop_total} {
    error "$chained of $flop_total scan flops lie on a chain"
}

set summary [open $env(SCAN_CHAINS) w]
for {set k 0} {$k < $chain_count} {incr k} {
    puts $summary "+chain_length_$k=[lindex $lengths $k]"
    puts [format "chain %2d  %4d flops  %d lockup latches" $k [lindex $lengths $k] [lindex $latches $k]]
}
close $summary
puts "$chain_count chains, $flop_total flops, [tcl::mathop::+ {*}$latches] lockup latches"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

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
write_verilog -remove_cells $physical $env(SCAN_NETLIST)
