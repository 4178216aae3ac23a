# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

set shift_period 50.0

# ============================================================================
# Mode
# ============================================================================

# Scan shift: every clock gate is forced on, the SPI registers take clk
# through the test clock mux and rst_n passes the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

# The tester drives clk with the board's clock edge, modelled as
# sg13g2_buf_8, and every other input as sg13g2_buf_4.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 10.0 [all_outputs]

# ============================================================================
# Tester ports, against clk at its pad
# ============================================================================

# Scan data enters on din and leaves on out_data. The other pins are held
# or ignored by the tester, and get the same window so that every path
# stays timed.
set tester_inputs [get_ports {din[*] din_valid pulse_start spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -min 0.0  $tester_inputs
set_input_delay -clock clk -max 20.0 $tester_inputs

set tester_outputs [get_ports {out_data[*] out_valid out_type alarm}]
set_output_delay -clock clk -min 0.0  $tester_outputs
set_output_delay -clock clk -max 20.0 $tester_outputs

# out_clk and spi_miso come from falling-edge registers, so the tester
# strobes them late in the cycle.
set falling_outputs [get_ports {out_clk spi_miso}]
set_output_delay -clock clk -min 0.0  $falling_outputs
set_output_delay -clock clk -max 10.0 $falling_outputs

# ============================================================================
# Asynchronous reset
# ============================================================================

# rst_n reaches every register through the synchronizer bypass, and the
# tester holds it high while it shifts. Bound the reset tree to the tester
# window and drop its hold check, as rst_n is asynchronous to clk.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Sample capture registers
# ============================================================================

# CAPTURE_SCAN_TIMING is "both" for the parts at 87.5 MHz, whose released
# layouts were built with the capture registers' D and scan inputs timed in
# both modes, and "selected" for the 100 MHz grade, where each mode times
# only the input that scan_en selects. The shift window's padding then goes
# on the scan input branch alone and the functional sample path keeps its
# margin at 10 ns.
if {$::env(CAPTURE_SCAN_TIMING) ni {both selected}} {
    error "CAPTURE_SCAN_TIMING must be both or selected"
}
if {$::env(CAPTURE_SCAN_TIMING) == "selected"} {
    # scan_en selects the scan input of every scan flop in shift, so the D
    # pins of the 16 din capture registers take nothing (din from 0 ns)
    set_false_path -hold -to [get_pins {u_core/u_capture/din_q*/D}]

    # din_valid and pulse_start are no scan inputs, and the tester holds
    # them low while it shifts
    set_case_analysis 0 [get_ports {din_valid pulse_start}]
}
