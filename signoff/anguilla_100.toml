# ============================================================================
# anguilla_100.toml  Sign-off configuration of the 100 MHz grade
# ============================================================================

include = "signoff/anguilla_100.limits.toml"
design  = "design_100.json"

# The SPI armed flag's clock is timed in step with spi_sck
related_clocks = [["spi_sck", "spi_select"]]

[files]
synth = "build/synth_100/anguilla_synth.v"
def   = "build/anguilla_100/final.def"
gds   = "build/anguilla_100/anguilla_100.gds"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The kit's cell views, with the I/O cells and bond pads of the pad ring
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's three corners, each with the I/O cells' Liberty at the same core
# supply and temperature
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "10.0", CAPTURE_SCAN_TIMING = "selected" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CAPTURE_SCAN_TIMING = "selected" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The SPI armed flag is clocked by the falling edge of chip select, in step
# with the SPI inputs
[[timing.clock]]
name      = "spi_select"
modes     = ["func"]
period_ns = 100.0

# Pins that the specification leaves open, with the board's driver and load.
# The board's clock edge is that of sg13g2_buf_8 (specification, section 1.4).
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "spi_sck"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func"]
driver = "sg13g2_buf_4"

# Scan shift: the tester drives and strobes every pin in the window of the
# scan data, and strobes the outputs of falling-edge registers late
[[timing.port]]
name      = "out_clk"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "spi_miso"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

[[timing.macro_pin]]
name   = ["u_pad_out_*/u_cell/pad", "u_pad_alarm/u_cell/pad", "u_pad_spi_miso/u_cell/pad"]
reason = "the 10 pF board load lies inside the output pad's delay tables (1 to 15 pF) but above its Liberty capacitance limit"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, with scan_en low in functional mode"

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# The band filter's stage valid flags are an unpacked array indexed 1 to 8.
# Synthesis names those bits by index and the sign-off's RTL reading counts
# from 0, so each flag would meet its neighbour's partner. Listed here, the
# flags rest on the random runs with what they feed, and the rtl check
# proves the rest of the unit. Nothing is retimed: make equivalence proves
# the synthesized and placed netlists equal to the RTL register by register.
[[retimed]]
registers = ["u_core.u_band.stage_valid_q"]
reason    = "synthesis names the band filter's unpacked stage valid flags (indexed 1 to 8) by index and the RTL reading counts from 0, so each flag pairs with its neighbour's partner; make equivalence proves them by name"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, open while the clock is low, where a scan chain passes from a rising-edge to a falling-edge register, so that each shifts one full stage"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_spi/*"]
modes  = ["func"]
reason = "spi_cs_n may first fall 20 ns after rst_n rises (interface specification, section 7.1), which covers the one-period bound on this path and the recovery time of the armed and start flags that chip select clocks, and until the armed flag is set the other SPI registers take no spi_sck edge, so no holding register loads"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous chip reset, released through a two-register synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester holds rst_n high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_spi/wr_toggle", "u_core/u_spi/rd_toggle"]
reason = "write and read request toggles of the SPI holding registers, synchronized into the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/wr_addr", "u_core/u_spi/wr_data", "u_core/u_spi/rd_addr"]
reason = "held address and data, taken only after the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core/u_regs/rd_data"]
reason = "read data is loaded on the synchronized read request and shifted out at least seven SCK periods later"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The extra rules take over an hour on a die of this size; a release runs
# without them too.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen with the RTL: 52% of the frozen netlist's cells and the macros
[[goal]]
figure = "core_width_um"
max    = 2253.2

[[goal]]
figure = "core_height_um"
max    = 2256.7

[[goal]]
figure = "die_width_um"
max    = 2937.1
