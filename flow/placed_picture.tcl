# ============================================================================
# placed_picture.tcl  Picture of the placed design
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# The display settings take effect only inside the viewer, which is started
# without a window to draw the picture.
proc ::draw_placed { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # The supply straps on the upper layers would hide the cells.
  foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 640.0}] $::env(PLACED_PNG)
}

gui::show ::draw_placed false
