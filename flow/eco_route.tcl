# ============================================================================
# eco_route.tcl  Routes the ECO's changed nets, every other net held
# ============================================================================

set input_odb   $::env(ECO_ROUTE_INPUT)
set change_file $::env(ECO_ROUTE_CHANGES)
set wire_file   $::env(ECO_ROUTE_WIRES)
set report_file $::env(ECO_ROUTE_REPORT)
set bottom      Metal2
set top         Metal5

read_db $input_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed [dict create]
set channel [open $change_file r]
foreach line [split [read $channel] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } continue
  set fields [split $line "\t"]
  if { [llength $fields] != 7 } {
    utl::error FLW 981 "Unparsed line in [file tail $change_file]: $line"
  }
  dict set changed [lindex $fields 3] 1
  dict set changed [lindex $fields 5] 1
}
close $channel
if { [dict size $changed] == 0 } {
  utl::error FLW 982 "The ECO changes no net."
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router loads existing wires but may move them to make way, so every
# other signal net becomes special wiring of the same shapes in this copy,
# which the router treats as fixed metal.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  set name [$net getName]
  set wire [$net getWire]
  if { [dict exists $changed $name] } {
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    continue
  }
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] ne "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 983 "$held nets held, [dict size $changed] nets to route."

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Metal1 only at pins, as on the rest of the chip.
set_routing_layers -signal $bottom-$top
global_route -guide_file [file rootname $report_file].guide
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -bridge_antennas -output_drc [file rootname $report_file].drc -verbose 1

utl::teeStringBegin
detailed_route -check_only
set check_log [utl::teeStringEnd]
if { ![regexp {Number of violations = (\d+)} $check_log -> violations] } {
  utl::error FLW 980 "The routing check gave no violation count."
}
set antennas [check_antennas -report_file [file rootname $report_file].antenna]
set faults [check_wiring -verbose]
if { $violations != 0 } {
  utl::error FLW 984 "$violations routing violations remain."
}
if { $antennas != 0 } {
  utl::error FLW 985 "$antennas antenna violations remain on the changed nets."
}
if { $faults != 0 } {
  utl::error FLW 986 "$faults wiring faults."
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Each wire is written as the encoder calls that rebuild it, so that the
# connected database takes exactly these wires and nothing else.
set opcodes {0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm 10 bterm 11 rule 12 end}
set out [open $wire_file w]
set report [open $report_file w]
puts $report "# net\tlength_um\tlayers\tvias"
set decoder [odb::dbWireDecoder]
set units [$tech getDbUnitsPerMicron]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 987 "Changed net $name has no wire."
    }
    puts $out [list net $name]
    puts $out [list end]
    puts $report "$name\t0.0\t-\t0"
    continue
  }
  puts $out [list net $name]
  set layers [dict create]
  set vias 0
  $decoder begin $wire
  while 1 {
    set code [$decoder next]
    set op [dict get $opcodes $code]
    switch $op {
      path      { puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                  dict set layers [[$decoder getLayer] getName] 1 }
      junction  { puts $out [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      short     { puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      point     { puts $out [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      point_ext { puts $out [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      via       { puts $out [list via [$decoder getJunctionId] [[$decoder getVia] getName]]; incr vias }
      tech_via  { puts $out [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]; incr vias }
      rect      { puts $out [list rect {*}[$decoder getRect]] }
      iterm     { set iterm [$decoder getITerm]
                  puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
      bterm     { puts $out [list bterm [[$decoder getBTerm] getName]] }
      end       { puts $out [list end]; break }
      default   { utl::error FLW 988 "Wire of $name holds an opcode ($op) that is not copied." }
    }
  }
  set length [expr {[$wire getLength] / double($units)}]
  puts $report [format "%s\t%.1f\t%s\t%d" $name $length [join [lsort [dict keys $layers]] ,] $vias]
}
close $out
close $report
utl::info FLW 989 "Wires of [dict size $changed] nets written."
