# ============================================================================
# synth.tcl  Synthesis of the Anguilla-DAS chip
# ============================================================================

# Arguments: output folder, then the RTL files in compile order. The
# environment gives the top (SYNTH_TOP), its defines and its macros.
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner    slow_1p08V_125C

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are instantiated by hand, and the mapper would otherwise take input
# pads for buffers. Clock gates are instantiated in the clock_gate wrapper.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Units stay modules while logic is optimized across their borders, so that
# each cell of the flat netlist is named by its unit. Values that the RTL
# leaves open are fixed as it is read, which the word-level copy needs.
set_flatten_separator /
set_keep_hierarchy -all -across
foreach define $env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $env(SYNTH_TOP) -undefined fixed {*}$rtl_files

# Registers keep their names and are never merged or inverted, so the
# register-by-register checks of the sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The word-level copy of the RTL names each register as its flop, which lets
# the equivalence checks pair registers one to one.
synthesize -stages $out_dir/stages -words $out_dir/words.v

report_results
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_cell_usage > $out_dir/cells.txt

write_netlist -flat -paths $env(SYNTH_NETLIST)
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
