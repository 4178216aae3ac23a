# ============================================================================
# route.tcl  Routing tracks and global-route capacity
# ============================================================================

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid. Every signal layer gets
# tracks on the site width (0.48 um) across and on a ninth of the row
# (0.42 um) along.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
  if { [[$grid getTechLayer] getName] in $signal_layers } {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so the lower layers keep
# more room free than the upper ones.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The repair after global routing covers scan shift too.
source [file join $::env(FLOW_SOURCE_DIR) modes.tcl]
::load_functional_mode
::add_shift_mode
