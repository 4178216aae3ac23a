# ============================================================================
# port_margins.tcl  Setup and hold margins of the chip's ports
# ============================================================================

# Each run times one corner of the functional mode on the routed database
# with the committed constraints. A port group fails when it has no timed
# path or a margin under PORT_MARGIN_NS.
set corner $::env(PORT_CORNER)
set least  [expr {[info exists ::env(PORT_MARGIN_NS)] ? $::env(PORT_MARGIN_NS) : 0.0}]

foreach library [expr {$corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(PORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

proc report_group {name options} {
  upvar failures failures least least corner corner
  set margins {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options]
    if { [llength $paths] == 0 } {
      lappend margins "-"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if { $slack < $least } {
      incr failures
    }
    lappend margins [format "%.3f" $slack]
  }
  puts [format "port margin %-4s %-14s setup %8s ns  hold %8s ns" $corner $name {*}$margins]
}

set groups [list \
  "sample inputs" [list -from [get_ports {din[*] din_valid pulse_start}]] \
  "host port"     [list -to [get_ports {out_data[*] out_valid out_type alarm}]] \
  "SPI inputs"    [list -from [get_ports {spi_mosi spi_cs_n}]] \
  "SPI output"    [list -to [get_ports spi_miso]]]

set failures 0
foreach {name options} $groups {
  report_group $name $options
}

# ----------------------------------------------------------------------------
# Sample inputs at the pins
# ----------------------------------------------------------------------------

# The sample window is moved from the ports to the pad pins and counted
# from the clk edge at its pad pin, so neither board driver delay enters.
# The data keeps the slew of its board driver at the pad pin. The clock
# path up to the clk pad pin gets no pessimism removal, so both margins
# carry the derate on that stretch.
set sample_ports [get_ports {din[*] din_valid pulse_start}]
set sample_pads  [get_pins {u_pad_din_*/u_cell/pad u_pad_pulse_start/u_cell/pad}]
set clock_pad    [get_pins u_pad_clk/u_cell/pad]
if { [llength $sample_pads] != [llength $sample_ports] } {
  puts "sample pad pins: [llength $sample_pads] found for [llength $sample_ports] ports"
  incr failures
}

unset_input_delay -clock clk $sample_ports
set_input_delay -clock clk -reference_pin $clock_pad -min 1.0 $sample_pads
set_input_delay -clock clk -reference_pin $clock_pad -max 4.6 $sample_pads

report_group "sample at pins" [list -from $sample_pads]

puts [format "port margins %s: %d failed, least %.3f ns" $corner $failures $least]
if { $failures > 0 } {
  exit 1
}
