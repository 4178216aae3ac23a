# ============================================================================
# bus_report.tcl  Routed layers, stations and slack of the long buses
# ============================================================================

# 10% of the core period, unless given
set margin [expr {[info exists ::env(BUS_MARGIN_NS)] ? $::env(BUS_MARGIN_NS) : 0.1 * $::env(CORE_PERIOD_NS)}]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(BUS_ODB)

# BUS_SPEF=placement times a placed database on estimated wires and ideal
# clocks, so that a level can be checked before it is routed.
if { $::env(BUS_SPEF) == "placement" } {
  read_sdc $::env(BUS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(BUS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BUS_SPEF)
}

source [file join [file dirname [info script]] bus_stages.tcl]

# ----------------------------------------------------------------------------
# Layout data
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend layers [$layer getName]
  }
}

set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend srams [list [string map {\\/ /} [$inst getName]] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Net trees
# ----------------------------------------------------------------------------

# A tree runs from a register output or an input pin through buffers, delay
# cells, inverters that repair added and the input pad cell, and ends at the
# first logic or register input. Scan inputs are not loads of a bus, since
# the stitched chain reaches registers of every unit.
proc unit_of {name} {
  set parts [split $name /]
  if { [lindex $parts 0] == "u_core" } {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

proc from_repair {name} {
  return [expr {![regexp {(^|/)_[0-9]+_$} $name]}]
}

proc trace_tree {pin} {
  set nets {}
  set repeaters {}
  set sinks {}
  set queue [list $pin]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { [regexp {/(SCD|SCE)$} [get_full_name $load]] } {
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -quiet -of_objects $cell]
      if { $master == "" } {
        continue
      }
      set name [get_full_name $cell]
      set pass [string match sg13g2_IOPadIn* [get_name $master]]
      set repeater [expr {[get_property $master is_buffer]
                          || ([get_property $master is_inverter] && [from_repair $name])}]
      if { $pass || $repeater } {
        if { $repeater } {
          lappend repeaters $cell
        }
        lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
      } else {
        lappend sinks $cell
      }
    }
  }
  return [list $nets $repeaters $sinks]
}

# A stage whose fifth field is "capture" starts in logic of several units,
# so its bus is traced back from the data inputs of the capturing registers
# through repeaters and the logic of their own unit, to the cells of other
# units that drive it, which stand as its launch.
proc trace_back {pin} {
  global registers
  set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
  set nets {}
  set repeaters {}
  set drivers {}
  set queue [list $pin]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    lappend nets $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_lib_cells -quiet -of_objects $cell]
      if { $master == "" } {
        continue
      }
      set name [get_full_name $cell]
      set repeater [expr {[get_property $master is_buffer]
                          || ([get_property $master is_inverter] && [from_repair $name])}]
      if { $repeater } {
        lappend repeaters $cell
      }
      if { $repeater || ([unit_of $name] == $unit && ![dict exists $registers $name]) } {
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
          if { [lsearch -exact $nets [get_nets -quiet -of_objects $input]] < 0 } {
            lappend queue $input
          }
        }
      } else {
        lappend drivers $cell
      }
    }
  }
  return [list $nets $repeaters $drivers]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Length on each layer and the part of it inside an SRAM footprint, from the
# centre lines of the routed segments, with the deepest reach of a wire edge
# into the footprint. A via inside a footprint counts on its lower layer.
proc add_wire {net bus} {
  global dbu srams length crossing
  set wire [[sta::sta_to_db_net $net] getWire]
  if { $wire == "NULL" } {
    return
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
      set run 0
    } else {
      set layer [[$shape getTechLayer] getName]
      set run [$shape getLength]
      dict set length $bus $layer [expr {[dict get $length $bus $layer] + double($run) / $dbu}]
    }
    foreach sram $srams {
      lassign $sram name x0 y0 x1 y1
      set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
      set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
      if { $dx <= 0 || $dy <= 0 } {
        continue
      }
      set inside [expr {$run == 0 ? 0.0 : double(max($dx, $dy)) / $dbu}]
      set key "$bus|$name|$layer"
      lassign [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : {0 0.0 0.0}}] count total depth
      dict set crossing $key [list [incr count] [expr {$total + $inside}] \
                                   [expr {max($depth, double(min($dx, $dy)) / $dbu)}]]
    }
  }
}

proc centre {cells} {
  global core_x core_y dbu
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cells]
  return [list [expr {($x / $count - $core_x) / $dbu}] [expr {($y / $count - $core_y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

set rows {}
set buses {}
set length   [dict create]
set crossing [dict create]
set bus_nets [dict create]
set bus_repeaters [dict create]
set bus_failures  [dict create]

foreach stage $stages {
  lassign $stage name from to bus reach
  if { ![dict exists $length $bus] } {
    lappend buses $bus
    foreach layer $layers {
      dict set length $bus $layer 0.0
    }
    dict set bus_nets $bus {}
    dict set bus_repeaters $bus {}
    dict set bus_failures $bus 0
  }

  set capture [dict create]
  foreach cell $to {
    dict set capture [get_full_name $cell] 1
  }

  # Trees that reach the capturing set or leave their unit
  set launch {}
  if { $reach == "capture" } {
    set drivers [dict create]
    foreach cell $to {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if { [get_name $pin] != "D" } {
          continue
        }
        lassign [trace_back $pin] nets repeaters cells
        foreach net $nets {
          dict set bus_nets $bus [get_full_name $net] $net
        }
        foreach repeater $repeaters {
          dict set bus_repeaters $bus [get_full_name $repeater] $repeater
        }
        foreach driver $cells {
          dict set drivers [get_full_name $driver] $driver
        }
      }
    }
    set launch [dict values $drivers]
    set from_trees {}
  } else {
    set from_trees $from
  }
  foreach source $from_trees {
    if { ![catch {get_property $source direction}] } {
      set pins [list $source]
      set unit [get_full_name $source]
    } elseif { [dict exists $registers [get_full_name $source]] } {
      set pins [get_pins -of_objects $source -filter "direction==output"]
      set unit [unit_of [get_full_name $source]]
    } else {
      continue
    }
    foreach pin $pins {
      lassign [trace_tree $pin] nets repeaters sinks
      set keep 0
      foreach sink $sinks {
        set sink_name [get_full_name $sink]
        if { [dict exists $capture $sink_name] || [unit_of $sink_name] != $unit } {
          set keep 1
        }
      }
      if { !$keep } {
        continue
      }
      if { [catch {get_property $source direction}] && [lsearch -exact $launch $source] < 0 } {
        lappend launch $source
      }
      foreach net $nets {
        dict set bus_nets $bus [get_full_name $net] $net
      }
      foreach repeater $repeaters {
        dict set bus_repeaters $bus [get_full_name $repeater] $repeater
      }
    }
  }

  # Stage slack and capturing registers
  set slack ""
  set verdict FAIL
  set reached [dict create]
  if { [llength $from] > 0 && [llength $to] > 0 } {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if { [llength $ends] > 0 } {
      set worst [get_property [lindex $ends 0] slack]
      set verdict [expr {$worst >= $margin ? "pass" : "FAIL"}]
      set slack [format %.3f $worst]
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell != "" && ![regexp {/(SCD|SCE)$} [get_full_name $pin]]
           && [dict exists $registers [get_full_name $cell]] } {
        dict set reached [get_full_name $cell] $cell
      }
    }
  }

  # Stations
  foreach {role cells} [list launch $launch capture [dict values $reached]] {
    if { [llength $cells] == 0 } {
      lappend rows [list $bus $name $role "" "" 0 "" "" "" ""]
      continue
    }
    set units [lsort -unique [lmap cell $cells {unit_of [get_full_name $cell]}]]
    lassign [centre $cells] x y
    lappend rows [list $bus $name $role [join $units " "] "" [llength $cells] "" \
                       [format %.1f $x] [format %.1f $y] ""]
  }

  if { $verdict == "FAIL" } {
    dict incr bus_failures $bus
  }
  lappend rows [list $bus $name slack "" "" [llength $from] $slack "" "" $verdict]
  puts [format "bus stage %-28s %10s  %s" $name [expr {$slack == "" ? "-" : $slack}] $verdict]
}

# ----------------------------------------------------------------------------
# Wires, repeaters and verdict of each bus
# ----------------------------------------------------------------------------

set failures 0
foreach bus $buses {
  set nets [dict get $bus_nets $bus]
  foreach net [dict values $nets] {
    add_wire $net $bus
  }
  set total 0.0
  foreach layer $layers {
    set run [dict get $length $bus $layer]
    set total [expr {$total + $run}]
    lappend rows [list $bus "" layer "" $layer "" [format %.1f $run] "" "" ""]
  }
  lappend rows [list $bus "" nets "" "" [dict size $nets] [format %.1f $total] "" "" ""]

  set masters [dict create]
  foreach {name cell} [dict get $bus_repeaters $bus] {
    set master [get_name [get_lib_cells -of_objects $cell]]
    lassign [expr {[dict exists $masters $master] ? [dict get $masters $master] : {0 0}}] count repaired
    dict set masters $master [list [incr count] [expr {$repaired + [from_repair $name]}]]
  }
  foreach master [lsort [dict keys $masters]] {
    lassign [dict get $masters $master] count repaired
    lappend rows [list $bus "" repeater $master "" $count $repaired "" "" ""]
  }

  foreach key [lsort [dict keys $crossing "$bus|*"]] {
    lassign [split $key |] - sram layer
    lassign [dict get $crossing $key] count inside depth
    lappend rows [list $bus "" crossing $sram $layer $count [format %.1f $inside] "" "" "" [format %.2f $depth]]
  }

  if { [dict size $nets] == 0 } {
    dict incr bus_failures $bus
  }
  set verdict [expr {[dict get $bus_failures $bus] == 0 ? "pass" : "FAIL"}]
  if { $verdict == "FAIL" } {
    incr failures
  }
  lappend rows [list $bus "" verdict "" "" [dict size $nets] $margin "" "" $verdict]
  puts [format "bus %-14s %5d nets %9.1f um  %s" $bus [dict size $nets] $total $verdict]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $::env(BUS_CSV) w]
puts $out "bus,stage,item,name,layer,count,value,x_um,y_um,verdict,depth_um"
foreach row $rows {
  while { [llength $row] < 11 } {
    lappend row ""
  }
  set fields {}
  foreach field $row {
    if { [regexp {[,"]} $field] } {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $out [join $fields ,]
}
close $out

puts [format "bus plan: %d failed, margin %.3f ns, %s" $failures $margin $::env(BUS_CSV)]
if { $failures > 0 } {
  exit 1
}
exit 0
