# ============================================================================
# rtl_energy_wait_dropped.sed  Band filter that drops a waiting energy write
# ============================================================================

s/^\([[:space:]]*end else\) if (!energy_read) begin/\1 begin/
