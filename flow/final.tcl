# ============================================================================
# final.tcl  Port pins on the top signal layer
# ============================================================================

# The bond pads carry each port's pin on TopMetal2, which is kept for the
# supplies. The pin moves to the same square on Metal5, which the bond pad
# also draws, so the port keeps its connection and label.
set block [ord::get_db_block]
set top_signal [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set high 0
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel] } {
        set high 1
      }
    }
    if { !$high } {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $top_signal {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
utl::info FLW 981 "Moved $moved port pins to [$top_signal getName]."
