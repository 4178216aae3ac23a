# ============================================================================
# handoff.tcl  Hand-off views of the routed chip
# ============================================================================

# HANDOFF_VIEW selects what one session writes:
#   layout  the LEF abstract, the netlists and the parasitics
#   sdc     the constraints of mode HANDOFF_MODE, written flat
#   timing  the Liberty model of corner HANDOFF_CORNER
# Each mode and corner has a session of its own, so that no view takes
# constraints or delays from another.
set view    $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set design  anguilla_chip

# Constraints need a library for their units and cells: the slow corner's
# serves them.
if { $view == "timing" || $view == "sdc" } {
  set corner [expr {$view == "sdc" ? "slow" : $::env(HANDOFF_CORNER)}]
  switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typ     { set libraries $::env(TYP_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "handoff: unknown corner $corner" }
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(HANDOFF_ODB)

# The pad list for packaging: every I/O cell with its side, the centre of
# its cell in um and the net on its pad pin (empty for supply pads, whose
# pad joins a supply inside the cell).
proc write_pad_list { path } {
  set block [ord::get_db_block]
  set unit  [$block getDefUnits]
  set die   [$block getDieArea]
  set width [expr {[$die xMax] / double($unit)}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $master] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    if { $y < $width / 4 } {
      set side south
    } elseif { $y > 3 * $width / 4 } {
      set side north
    } elseif { $x < $width / 2 } {
      set side west
    } else {
      set side east
    }
    set net ""
    set pad [$inst findITerm pad]
    if { $pad != "NULL" && [$pad getNet] != "NULL" } {
      set net [[$pad getNet] getName]
    }
    set name [string map {\\/ /} [$inst getName]]
    lappend rows [list $side $x $y $name $master $net]
  }
  if { [llength $rows] != 68 } {
    error "handoff: [llength $rows] I/O cells found, 68 expected"
  }
  set file [open $path w]
  puts $file "side,x_um,y_um,instance,cell,pad_net"
  set rows [lsort -real -index 2 $rows]
  set rows [lsort -real -index 1 $rows]
  foreach row [lsort -index 0 $rows] {
    lassign $row side x y name master net
    puts $file [format "%s,%.2f,%.2f,%s,%s,%s" $side $x $y $name $master $net]
  }
  close $file
}

switch $view {
  layout {
    # The parasitics come from the kit's extraction rules, which are
    # nominal; the same file serves every corner.
    write_abstract_lef $out_dir/$design.lef
    write_verilog $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/$design.spef
    write_pad_list $out_dir/${design}_pads.csv
    puts "handoff: layout views written"
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc $out_dir/${design}_$mode.sdc
    puts "handoff: $mode constraints written"
  }
  timing {
    # The model is timed in the functional mode with the extracted wires
    # and the clock tree as built.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out_dir/$design.spef
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
    puts "handoff: $corner timing model written"
  }
  default {
    error "handoff: unknown view $view"
  }
}
