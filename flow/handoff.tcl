# ============================================================================
# handoff.tcl  Hand-off views of the routed chip and their read-back
# ============================================================================

# HANDOFF_VIEW selects what one session does:
#   layout   LEF abstract, netlists, parasitics of each corner, pad list
#   sdc      the constraints of mode HANDOFF_MODE, written flat
#   timing   the Liberty model of corner HANDOFF_CORNER
#   netlist  netlist HANDOFF_NETLIST read back by the router
#   abstract the LEF abstract read back by the router
#   model    the Liberty model of corner HANDOFF_CORNER read back by the timer
#   timer    netlist, constraints and parasitics of one mode and corner
#            read back by the timer
# Each mode and corner has a session of its own, so that no view takes
# constraints or delays from another.
set view    $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

proc corner_libraries { corner } {
  switch $corner {
    slow    { return $::env(SLOW_LIB_FILES) }
    typ     { return $::env(TYP_LIB_FILES) }
    fast    { return $::env(FAST_LIB_FILES) }
    default { error "handoff: unknown corner $corner" }
  }
}

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. Sign-off takes the slow
# corner at 1.12 and the fast corner at 0.88 times the nominal capacitance,
# with resistance unchanged, by the unit line of the SPEF, and so does this
# copy of the nominal file.
proc write_corner_spef { nominal path scale } {
  set in  [open $nominal r]
  set out [open $path w]
  set found 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*C_UNIT 1 PF*} $line] } {
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
  }
  if { !$found } {
    error "handoff: $nominal has no line *C_UNIT 1 PF"
  }
  fcopy $in $out
  close $in
  close $out
}

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

# Leads are numbered counterclockwise from the north end of the west side,
# from where the pads lie in the routed database. Each I/O cell is paired
# with the nearest bond pad.
proc write_pad_list { path } {
  set block [ord::get_db_block]
  set unit  [expr {double([$block getDefUnits])}]
  set die   [$block getDieArea]
  set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS
                sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

  set bonds {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(IO_BONDPAD_NAME) } {
      set box [$inst getBBox]
      lappend bonds [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    }
  }

  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $master] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set edges [list \
      [list west  [expr {$x - [$die xMin] / $unit}]] \
      [list east  [expr {[$die xMax] / $unit - $x}]] \
      [list south [expr {$y - [$die yMin] / $unit}]] \
      [list north [expr {[$die yMax] / $unit - $y}]]]
    set side [lindex [lsort -real -index 1 $edges] 0 0]

    set best -1
    set best_distance 0
    foreach bond $bonds {
      lassign $bond bond_name bond_x bond_y
      set distance [expr {hypot($bond_x - $x, $bond_y - $y)}]
      if { $best < 0 || $distance < $best_distance } {
        set best [lsearch -exact $bonds $bond]
        set best_distance $distance
      }
    }
    if { $best < 0 } {
      error "handoff: no bond pad left for [$inst getName]"
    }
    lassign [lindex $bonds $best] bond_name bond_x bond_y
    set bonds [lreplace $bonds $best $best]

    if { [dict exists $supplies $master] } {
      set name [dict get $supplies $master]
    } else {
      set pad [$inst findITerm pad]
      if { $pad == "NULL" || [$pad getNet] == "NULL" || [llength [[$pad getNet] getBTerms]] != 1 } {
        error "handoff: pad pin of [$inst getName] reaches no port"
      }
      set name [[lindex [[$pad getNet] getBTerms] 0] getName]
    }
    set order [dict get {west 0 south 1 east 2 north 3} $side]
    set along [dict get [list west [expr {-$bond_y}] south $bond_x east $bond_y north [expr {-$bond_x}]] $side]
    set instance [string map {\\/ /} [$inst getName]]
    lappend rows [list $order $along $name $side $master $bond_x $bond_y $instance]
  }
  if { [llength $rows] != 68 } {
    error "handoff: [llength $rows] I/O cells found, 68 expected"
  }

  set file [open $path w]
  puts $file "lead,name,side,cell,bond_x_um,bond_y_um,instance"
  set lead 0
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row order along name side master bond_x bond_y instance
    incr lead
    puts $file [format "%d,%s,%s,%s,%.3f,%.3f,%s" $lead $name $side $master $bond_x $bond_y $instance]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

switch $view {
  layout {
    read_db $::env(HANDOFF_ODB)
    write_abstract_lef $out_dir/$design.lef

    # I/O fillers and corners join no signal, so they stay in the netlist
    # with supplies only. Bond pads stay in both, because the SPEF names
    # their pins. The netlist without supplies ties those of the supply
    # pads to constants.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set name [$master getName]
        if { $name == "sg13g2_Corner" || [string match sg13g2_Filler* $name] } {
          lappend physical $name
        }
      }
    }
    write_verilog -remove_cells $physical $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

    # Each via is given the resistance that the technology LEF states
    # (20 ohm up to Via4), as sign-off extracts it. The layout flow's
    # estimate left a tenth of that in the database.
    set in [open $::env(TECH_LEF) r]
    regsub -all -line {#.*$} [read $in] {} tech
    close $in
    foreach layer [[ord::get_db_tech] getLayers] {
      set name [$layer getName]
      if { [$layer getType] != "CUT" || ![regexp -indices -line "^\\s*LAYER $name\\s*$" $tech start] } {
        continue
      }
      set body [string range $tech [lindex $start 0] [string first "END $name" $tech [lindex $start 0]]]
      if { [regexp {\sRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms] } {
        $layer setResistance $ohms
      }
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/${design}_typ.spef
    write_corner_spef $out_dir/${design}_typ.spef $out_dir/${design}_slow.spef 1.12
    write_corner_spef $out_dir/${design}_typ.spef $out_dir/${design}_fast.spef 0.88

    write_pad_list $out_dir/${design}_pads.csv
    puts "handoff: layout views written"
  }
  sdc {
    # Constraints need a library for their units and cells: the slow
    # corner's serves them. Clocks are propagated as sign-off times them.
    foreach library [corner_libraries slow] {
      read_liberty $library
    }
    read_db $::env(HANDOFF_ODB)
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
    puts "handoff: $mode constraints written"
  }
  timing {
    # The model is timed in the functional mode with the corner's wires
    # and the clock tree as built. The board's driving cells are left out,
    # because the model would count the clock driver into every arc.
    set corner $::env(HANDOFF_CORNER)
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $::env(HANDOFF_ODB)
    set in [open $::env(HANDOFF_SDC) r]
    regsub -all -line {^\s*set_driving_cell\s.*$} [read $in] {} constraints
    close $in
    set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
    set out [open $model_sdc w]
    puts $out $constraints
    close $out
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $out_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
    puts "handoff: $corner timing model written"
  }
  netlist {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $out_dir/$::env(HANDOFF_NETLIST)
    link_design $design
    set block [ord::get_db_block]
    set pads 0
    foreach inst [$block getInsts] {
      if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
        incr pads
      }
    }
    if { $pads != 68 } {
      error "handoff: the netlist links $pads I/O cells, 68 expected"
    }
    set ports [open $::env(HANDOFF_WORK)/ports.txt w]
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] ni {POWER GROUND} } {
        puts $ports [$bterm getName]
      }
    }
    close $ports
    puts "handoff: netlist read back: [llength [$block getInsts]] instances,\
      [llength [$block getBTerms]] ports, $pads I/O cells"
  }
  abstract {
    read_lef $::env(TECH_LEF)
    read_lef $out_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if { $master == "NULL" } {
      error "handoff: the abstract has no macro $design"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        lappend pins [$mterm getName]
      }
    }
    set in [open $::env(HANDOFF_WORK)/ports.txt r]
    set ports [split [string trim [read $in]] "\n"]
    close $in
    if { [lsort $pins] != [lsort $ports] } {
      error "handoff: the abstract's signal pins differ from the netlist's ports"
    }
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts [format "handoff: abstract read back: %s %s, %.3f x %.3f um, %d signal pins" \
      $design [$master getType] [expr {[$master getWidth] / $unit}] \
      [expr {[$master getHeight] / $unit}] [llength $pins]]
  }
  model {
    set corner $::env(HANDOFF_CORNER)
    read_liberty $out_dir/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if { [llength $cell] != 1 } {
      error "handoff: ${design}_$corner.lib has no cell $design"
    }
    puts "handoff: model read back: ${design}_$corner/$design,\
      [llength [get_lib_pins ${design}_$corner/$design/*]] pins"
  }
  timer {
    set corner $::env(HANDOFF_CORNER)
    set mode   $::env(HANDOFF_MODE)
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_verilog $out_dir/$design.v
    link_design $design
    read_sdc $out_dir/${design}_$mode.sdc
    read_spef $out_dir/${design}_$corner.spef

    # Every driver without parasitics must drive nothing, such as an unused
    # SRAM output or a clock leaf buffer that lost its sinks.
    set listing $::env(HANDOFF_WORK)/unannotated_${mode}_$corner.txt
    report_parasitic_annotation -report_unannotated > $listing
    set in [open $listing r]
    set unloaded 0
    foreach line [split [read $in] "\n"] {
      if { ![regexp {^\s+(\S+)$} $line -> name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        error "handoff: unannotated driver $name not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
           + [llength [get_ports -quiet -of_objects $net]] > 0 } {
        error "handoff: driver $name has loads and no parasitics"
      }
      incr unloaded
    }
    close $in

    report_checks -path_delay max -format full_clock_expanded
    report_checks -path_delay min -format full_clock_expanded
    puts [format "handoff: timer read back %s at %s: setup %.3f ns, hold %.3f ns, %d unloaded drivers" \
      $mode $corner [worst_slack -max] [worst_slack -min] $unloaded]
  }
  default {
    error "handoff: unknown view $view"
  }
}
