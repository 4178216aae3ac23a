# ============================================================================
# rtl_spi_start_toggles.sed  SPI slave whose start flag toggles at each select
# ============================================================================

s/^\([[:space:]]*\)start_q <= ~seen_q;/\1start_q <= ~start_q;/
