# ============================================================================
# rtl_spi_sck_deselected.sed  SPI slave that takes SCK edges while deselected
# ============================================================================

s/^\([[:space:]]*\)assign sampling  = (armed_q & chip_selected) | test_mode;/\1assign sampling  = armed_q | test_mode;/
