# ============================================================================
# scan_open_lockup.sed  Placed netlist with a lockup latch held open
# ============================================================================

# The falling-edge flop behind the latch then shifts half a stage, so its
# chain comes out one cycle short.
/ scan_lockup_1 (/,/;/s/\.GATE_N([^)]*)/.GATE_N(1'b0)/
