# ============================================================================
# anguilla_lf_eco.limits.toml  Anguilla-DAS LF limits, metal-only ECO
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 51000                  # ceiling: twice the 25,500-cell estimate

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
period_ns = 11.428             # 87.5 MHz core clock

[[timing.clock]]
name      = "clk_half"
modes     = ["func"]
period_ns = 22.856             # derived half-rate output clock

[[timing.clock]]
name      = "out_clk"
modes     = ["func"]
period_ns = 22.856             # forwarded clock at its pad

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

# Outline at the derivative's RTL freeze: a square core at 52% utilization of
# the frozen netlist's cells and the ten SRAMs, inside the 68-pad frame (die
# side 3073.14 um)
[[goal]]
figure = "die_area_um2"
max    = 9444200
