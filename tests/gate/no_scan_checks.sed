# ============================================================================
# no_scan_checks.sed  Delays without the scan inputs' timing checks
# ============================================================================

# The tap simulation holds scan_en at 0, so every scan flop takes D and its
# scan input is never sampled. Scan hops between clk and spi_sck registers
# change their scan inputs at any time, so their checks are taken out.
/(\(SETUP\|HOLD\|SETUPHOLD\) ([a-z]*edge SCD) /d
