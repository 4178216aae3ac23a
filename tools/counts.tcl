# ============================================================================
# counts.tcl  Cell counts of a netlist by unit
# ============================================================================

# Arguments: netlist, report. The environment gives the top and macros.
set netlist [lindex $argv 0]
set report  [lindex $argv 1]
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_rtl -top $env(SYNTH_TOP) $netlist
link_design -as_written

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

foreach cell [all_registers -cells] {
    set is_register([get_full_name $cell]) 1
}

set fields {cells registers buffers logic macros area cell_area}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]

    # Cells below u_core count for its unit instance, the rest for the chip
    set path [split $name /]
    if {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
        set unit u_core/[lindex $path 1]
    } elseif {[lindex $path 0] eq "u_core"} {
        set unit u_core
    } else {
        set unit chip
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach field $fields { set tally($unit,$field) 0 }
    }

    incr tally($unit,cells)
    set tally($unit,area) [expr {$tally($unit,area) + [get_property $cell area]}]
    if {[string match sg13g2_IOPad* $type] || [string match RM_IHPSG13_* $type]} {
        incr tally($unit,macros)
        continue
    }
    set tally($unit,cell_area) [expr {$tally($unit,cell_area) + [get_property $cell area]}]
    if {[info exists is_register($name)]} {
        incr tally($unit,registers)
        incr tally($unit,logic)
    } elseif {[get_property $cell is_buffer] || $type in {sg13g2_tiehi sg13g2_tielo}} {
        incr tally($unit,buffers)
    } else {
        incr tally($unit,logic)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "netlist $netlist"
puts $out ""
set columns "%-24s %8s %10s %12s %8s %11s %14s %14s"
set values  "%-24s %8d %10d %12d %8d %11d %14.1f %14.1f"
puts $out [format $columns unit cells registers buffers+ties logic pads+srams "area (um2)" "cells (um2)"]
foreach field $fields { set total($field) 0 }
foreach unit [lsort $units] {
    puts $out [format $values $unit {*}[lmap field $fields { set tally($unit,$field) }]]
    foreach field $fields {
        set total($field) [expr {$total($field) + $tally($unit,$field)}]
    }
}
puts $out [format $values total {*}[lmap field $fields { set total($field) }]]
close $out
