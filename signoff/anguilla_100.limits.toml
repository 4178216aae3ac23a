# ============================================================================
# anguilla_100.limits.toml  Anguilla-DAS 100 MHz grade specification limits
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # TopMetal1 and TopMetal2 carry supplies only

[decks]
density = true                 # filled chip

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 10.0               # 100 MHz core clock

[[timing.clock]]
name      = "clk_half"
modes     = ["func"]
period_ns = 20.0               # derived half-rate output clock

[[timing.clock]]
name      = "out_clk"
modes     = ["func"]
period_ns = 20.0               # forwarded clock at its pad

[[timing.clock]]
name      = "spi_sck"
modes     = ["func"]
period_ns = 100.0              # SPI at 10 MHz

[[timing.clock]]
name      = "clk"
modes     = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.35]  # hold, setup

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Demodulator samples, timed from clk at its pad
[[timing.port]]
name     = "din*"
modes    = ["func"]
input_ns = [1.0, 4.6]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name     = "pulse_start"
modes    = ["func"]
input_ns = [1.0, 4.6]
driver   = "sg13g2_buf_4"
against  = "pin"

# Host port, timed from out_clk at its pad
[[timing.port]]
name      = "out_data*"
modes     = ["func"]
output_ns = [-2.0, 10.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "out_valid"
modes     = ["func"]
output_ns = [-2.0, 10.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "out_type"
modes     = ["func"]
output_ns = [-2.0, 10.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "alarm"
modes     = ["func"]
output_ns = [-2.0, 10.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name    = "out_clk"
modes   = ["func"]
load_ff = 10000

# SPI, timed from spi_sck at its pad
[[timing.port]]
name     = "spi_mosi"
modes    = ["func"]
input_ns = [0.0, 40.0]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name     = "spi_cs_n"
modes    = ["func"]
input_ns = [0.0, 40.0]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func"]
output_ns = [0.0, 35.0]
load_ff   = 10000
against   = "pin"

# ----------------------------------------------------------------------------
# Scan shift ports
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "din*"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name      = "out_data*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
load_ff   = 10000
against   = "pin"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Workload run: tap words per 1,000 cycles of din_valid
[[goal]]
figure = "bench_channel_samples_per_kcycle"
min    = 250

# Last raw sample at the pads to its tap word at the pads
[[goal]]
figure = "bench_tap_latency_cycles"
max    = 9

# Outline at RTL freeze: a square core at 52% utilization of the frozen
# netlist's cells and the eight SRAMs, inside the 68-pad frame (die side
# 2937.06 um)
[[goal]]
figure = "die_area_um2"
max    = 8626330
