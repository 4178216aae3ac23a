# ============================================================================
# eco_splice.tcl  Copies the ECO's routed wires into the connected database
# ============================================================================

set input_odb   $::env(ECO_SPLICE_INPUT)
set wire_file   $::env(ECO_SPLICE_WIRES)
set output_odb  $::env(ECO_SPLICE_OUTPUT)

read_db $input_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set cells_before [llength [$block getInsts]]

proc ::layer { tech name } {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } { utl::error FLW 991 "No layer $name." }
  return $layer
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc ::start_wire {} {
  upvar #0 open_wire open_wire net net encoder encoder
  if { !$open_wire } {
    $encoder begin [odb::dbWire_create $net]
    set open_wire 1
  }
}

set encoder [odb::dbWireEncoder]
set copied 0
set channel [open $wire_file r]
set net NULL
foreach line [split [read $channel] "\n"] {
  if { $line eq "" } continue
  set fields $line
  set rest [lrange $fields 1 end]
  switch [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if { $net eq "NULL" } { utl::error FLW 992 "No net [lindex $fields 1] in the connected database." }
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
      set ids [dict create]
      set open_wire 0
    }
    path      { ::start_wire; $encoder newPath [::layer $tech [lindex $rest 0]] [lindex $rest 1] }
    junction  { $encoder newPath [dict get $ids [lindex $rest 0]] [lindex $rest 1] }
    short     { $encoder newPathShort [dict get $ids [lindex $rest 0]] [::layer $tech [lindex $rest 1]] [lindex $rest 2] }
    point     { dict set ids [lindex $rest 0] [$encoder addPoint [lindex $rest 1] [lindex $rest 2]] }
    point_ext { dict set ids [lindex $rest 0] [$encoder addPoint [lindex $rest 1] [lindex $rest 2] [lindex $rest 3]] }
    via {
      set via [$block findVia [lindex $rest 1]]
      if { $via eq "NULL" } { utl::error FLW 993 "No via [lindex $rest 1] in the connected database." }
      dict set ids [lindex $rest 0] [$encoder addVia $via]
    }
    tech_via {
      set via [$tech findVia [lindex $rest 1]]
      if { $via eq "NULL" } { utl::error FLW 994 "No via [lindex $rest 1] in the technology." }
      dict set ids [lindex $rest 0] [$encoder addTechVia $via]
    }
    rect      { $encoder addRect {*}$rest }
    iterm {
      set inst [$block findInst [lindex $rest 0]]
      if { $inst eq "NULL" } { utl::error FLW 995 "No cell [lindex $rest 0] in the connected database." }
      $encoder addITerm [$inst findITerm [lindex $rest 1]]
    }
    bterm     { $encoder addBTerm [$block findBTerm [lindex $rest 0]] }
    end {
      if { $net eq "NULL" } { utl::error FLW 996 "Wire end before a net." }
      if { $open_wire } {
        $encoder end
        set open_wire 0
      }
      incr copied
      set net NULL
    }
    default   { utl::error FLW 997 "Unparsed line in [file tail $wire_file]: $line" }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 998 "The cell count changed from $cells_before to [llength [$block getInsts]]."
}
utl::info FLW 999 "Wires of $copied nets copied, $cells_before cells unchanged."
write_db $output_odb
