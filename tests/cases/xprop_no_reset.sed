# ============================================================================
# xprop_no_reset.sed  SPI slave whose read data register lacks its reset
# ============================================================================

/if (!rst_n) begin/,/end else begin/s/^\([[:space:]]*\)miso_q <= 1'b0;/\1\/\/ reset removed/
