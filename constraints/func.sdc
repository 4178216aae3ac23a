# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# The core clock's period is the level's: 11.428 ns for the parts at
# 87.5 MHz and 10.0 ns for the 100 MHz grade.
set core_period $::env(CORE_PERIOD_NS)
set spi_period  100.0

# ============================================================================
# Mode
# ============================================================================

# Functional mode: clock gates follow their enables, the SPI slave runs on
# spi_sck and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $core_period [get_ports clk]

# Output pad registers run on every second core edge, from the gate whose
# enable is the phase register.
create_generated_clock -name clk_half -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_core/u_clocks/u_half_gate/u_cell/GCLK]

# Forwarded clock, the phase register resampled on the falling edge of clk
create_generated_clock -name out_clk -source [get_ports clk] -edges {4 6 8} \
    [get_ports out_clk]

# The board keeps the duty cycle of clk between 45% and 55%. The falling
# edge is given 5% of the period of source latency either way,
# so that half-cycle transfers and out_clk are timed at both limits.
set duty_spread [expr {0.05 * $core_period}]
set_clock_latency -source -fall -early [expr {-$duty_spread}] [get_clocks clk]
set_clock_latency -source -fall -late  $duty_spread [get_clocks clk]

# ============================================================================
# Clock spi_sck
# ============================================================================

create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

# ============================================================================
# Clock spi_select
# ============================================================================

# The SPI armed flag is clocked by the falling edge of chip select, which
# comes at most 40 ns after a falling SCK edge like the other SPI inputs.
# The clock starts at the arm clock mux, so spi_cs_n stays a data input.
create_clock -name spi_select -period $spi_period -waveform {90 140} \
    [get_pins u_core/u_spi/u_arm_clock_mux/u_cell/X]

# ============================================================================
# All clocks
# ============================================================================

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

# The board's clock driver is modelled as sg13g2_buf_8, an edge of about
# 1.5 ns at the clk pad at the slow corner, and every other input as
# sg13g2_buf_4.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 10.0 [all_outputs]

# ============================================================================
# Sample input, against clk at its pad
# ============================================================================

set sample_inputs [get_ports {din[*] din_valid pulse_start}]
set_input_delay -clock clk -min 1.0 $sample_inputs
set_input_delay -clock clk -max 4.6 $sample_inputs

# ============================================================================
# Host port, against out_clk at its pad
# ============================================================================

set host_outputs [get_ports {out_data[*] out_valid out_type alarm}]
set_output_delay -clock out_clk -min -2.0 $host_outputs
set_output_delay -clock out_clk -max 10.0 $host_outputs

# ============================================================================
# SPI, against spi_sck at its pad
# ============================================================================

# The master launches on the falling edge and samples on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0  $spi_inputs
set_input_delay -clock spi_sck -clock_fall -max 40.0 $spi_inputs

set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]
set_output_delay -clock spi_sck -max 35.0 [get_ports spi_miso]

# ============================================================================
# Asynchronous reset
# ============================================================================

# rst_n enters the two-register synchronizers and the SPI slave's holding
# and armed registers. Bound it to one core period and drop its hold check:
# in the core clock's domain the release is resynchronized, and the SPI
# slave's registers, which it releases directly, take no clock edge near the
# release, since spi_cs_n may first fall 20 ns after rst_n rises (interface
# specification, section 7.1) and until the armed flag is set by that edge
# the other SPI registers take no spi_sck edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# SPI and core crossings
# ============================================================================

# The SPI holding registers are loaded at the last sampling edge of a
# command and stay still until the next one, while their request toggles
# pass a two-register synchronizer. Bound address and data to one core
# period so that they settle before the synchronized toggle acts on them.
set spi_requests [get_cells {u_core/u_spi/wr_* u_core/u_spi/rd_*}]
set_max_delay $core_period -ignore_clock_latency -from $spi_requests -to [get_clocks clk]
set_false_path -hold -from $spi_requests -to [get_clocks clk]

# Read data is loaded in the core on the synchronized read request and
# shifted out at least seven SCK periods later. Bound it to one core period.
set spi_read_data [get_cells u_core/u_regs/rd_data*]
set spi_miso_register [get_cells u_core/u_spi/miso_q*]
set_max_delay $core_period -ignore_clock_latency -from $spi_read_data -to $spi_miso_register
set_false_path -hold -from $spi_read_data -to $spi_miso_register

# ============================================================================
# Scan chains
# ============================================================================

# Chains are stitched by location, so some scan hops join the SPI registers
# to the core registers. scan_en is low in this mode and no scan flop takes
# its scan input, but the hops are still crossings. The chains exist once
# the layout has stitched them.
set spi_scan_inputs {}
set core_scan_inputs {}
foreach pin [get_pins -quiet -hierarchical */SCD] {
    if {[string match u_core/u_spi/* [get_full_name $pin]]} {
        lappend spi_scan_inputs $pin
    } else {
        lappend core_scan_inputs $pin
    }
}

if {[llength $spi_scan_inputs] > 0} {
    # Scan hops into the SPI registers, bounded like the SPI crossings
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk clk_half}] -to $spi_scan_inputs
    set_false_path -hold -from [get_clocks {clk clk_half}] -to $spi_scan_inputs

    # Scan hops out of the SPI registers, bounded like the SPI crossings
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks {spi_sck spi_select}] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks {spi_sck spi_select}] -to $core_scan_inputs
}

# ============================================================================
# Sample capture registers
# ============================================================================

# CAPTURE_SCAN_TIMING as in the shift constraints: "selected" leaves the
# capture registers' scan inputs, which carry the shift padding, untimed in
# this mode.
if {$::env(CAPTURE_SCAN_TIMING) ni {both selected}} {
    error "CAPTURE_SCAN_TIMING must be both or selected"
}
if {$::env(CAPTURE_SCAN_TIMING) == "selected"} {
    # scan_en is low in this mode, so the capture registers' scan inputs,
    # which din[k] drives at the head of chain k, take nothing. The chains
    # exist once the layout has stitched them.
    set capture_scan_inputs [get_pins -quiet {u_core/u_capture/din_q*/SCD}]
    if {[llength $capture_scan_inputs] > 0} {
        set_false_path -setup -to $capture_scan_inputs
    }
}
