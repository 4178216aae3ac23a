# ============================================================================
# bus_stages.tcl  Stages of the planned long buses
# ============================================================================

# Each stage runs from its launching registers (or pins) to its capturing
# registers, named as the bus plan of the design specification names them.
# The fourth field is the bus that the stage belongs to.
set output_pad_registers {u_core/u_output/out_data_q* u_core/u_output/out_valid_q*
                          u_core/u_output/out_type_q* u_core/u_output/alarm_q*}

set stages [list \
  [list "sample input"        [get_ports {din* din_valid pulse_start}] [get_cells u_core/u_capture/*] "Sample input"] \
  [list "tap to station A"    [get_cells u_core/u_band/tap_*]          [get_cells u_core/u_station_a/*] "Tap"] \
  [list "tap station A to B"  [get_cells u_core/u_station_a/*]         [get_cells u_core/u_station_b/*] "Tap"] \
  [list "tap station B to alignment" [get_cells u_core/u_station_b/*]  [get_cells u_core/u_output/align_*] "Tap"] \
  [list "energy"              [get_cells u_core/u_band/u_accumulator/out_*] [get_cells u_core/u_detector/*] "Energy"] \
  [list "flags"               [get_cells u_core/u_detector/flag_*]     [get_cells u_core/u_grouping/*] "Flags"] \
  [list "output to pad registers" [get_cells u_core/u_output/align_*]  [get_cells $output_pad_registers] "Output"] \
  [list "configuration"       [get_cells u_core/u_regs/*]              [all_registers] "Configuration"] \
]

# The derivative's fraction bus carries the state port's access to the
# bank-end registers beside the fraction banks, and the banks' read data
# back to the filter. Its request stage starts in several units, so only
# the nets that reach the bank-end registers count as the bus (fifth field).
if { [[ord::get_db_block] getName] == "anguilla_lf_chip" } {
  set fraction_sources [get_cells {u_core/u_capture/* u_core/u_strain/* u_core/u_band/* u_core/u_clocks/*}]
  # The access gate's enable travels with the request, so the gate counts as
  # a capturing end too.
  set bank_registers [get_cells {u_core/g_fraction.u_frac_port/*_q* u_core/g_fraction.u_frac_port/u_access_gate/*}]
  set bank_read_registers [get_cells {u_core/g_fraction.u_frac_ram*/rdata* u_core/g_fraction.u_frac_port/read_bank_q*}]
  set filter_fraction_registers [get_cells u_core/u_band/g_fraction_read.fraction_read_q*]
  lappend stages \
    [list "fraction to bank registers" $fraction_sources $bank_registers "Fraction" capture] \
    [list "fraction read to filter" $bank_read_registers $filter_fraction_registers "Fraction"]
}
