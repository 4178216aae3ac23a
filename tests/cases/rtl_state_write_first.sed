# ============================================================================
# rtl_state_write_first.sed  Band filter whose state write beats the read
# ============================================================================

s/^\([[:space:]]*assign state_write_now *= \)(\(.*\)) & ~chan_start;/\1\2;/
s/^\([[:space:]]*state_ram_write *= \)~chan_start;/\1state_write_now;/
s/^\([[:space:]]*state_ram_addr *= \)chan_start ? chan_index : stage_channel_q\[STAGES\];/\1state_write_now ? stage_channel_q[STAGES] : chan_index;/
