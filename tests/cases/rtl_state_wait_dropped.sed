# ============================================================================
# rtl_state_wait_dropped.sed  Band filter that drops a waiting state write
# ============================================================================

s/^\([[:space:]]*\)state_pending_q <= chan_start;/\1state_pending_q <= 1'b0;/
