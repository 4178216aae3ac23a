# ============================================================================
# rtl_energy_write_first.sed  Band filter whose energy write beats the read
# ============================================================================

s/^\([[:space:]]*assign energy_write_now *= \)energy_pending_q & ~energy_read;/\1energy_pending_q;/
s/^\([[:space:]]*energy_ram_write *= \)~energy_read;/\1energy_write_now;/
s/^\([[:space:]]*energy_ram_addr *= \)energy_read ? energy_read_addr : energy_write_addr_q;/\1energy_write_now ? energy_write_addr_q : energy_read_addr;/
