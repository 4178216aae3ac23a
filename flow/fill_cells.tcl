# ============================================================================
# fill_cells.tcl  Filler cells ahead of detailed routing
# ============================================================================

# Fillers placed before detailed routing are routed around and stay clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
