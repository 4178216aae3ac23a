# ============================================================================
# placed_rotated_sram.sed  Placed DEF with a turned SRAM and a cut chain
# ============================================================================

# Turn the mean SRAM to R0 (pins down, away from channel 1).
s/\(u_mean_ram[^ ]*u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS/\1 N/

# Turn the event queue SRAM by 90 degrees.
s/\(u_event_ram[^ ]*u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS/\1 W/

# Take the scan input of every capture register off its din pad.
/^    - din\[[0-9]*\] /!s/( \([^ ]*u_capture[^ ]*din_q[^ ]*\) SCD )//
