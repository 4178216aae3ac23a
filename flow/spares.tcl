# ============================================================================
# spares.tcl  Spare cells for metal-only fixes
# ============================================================================

# The spares come to 1% of the cells, shared among the logic regions by
# their cells (at least ten a region), in clusters that each start the mix
# below from its first cell. A unit's first clusters sit at the ends of
# the long buses that it drives or takes, the rest at the centres of its
# cells. Gate inputs are tied low and outputs left open. Gates and ties are
# held from repair and removal. Spare flops stay free, since a held flop
# stops the tree builder. They take the unit's clock ahead of its clock
# gates, their data input is tied low and their reset pin tied inactive, so
# each holds 0 from its first clock edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_mix {nand2_1 nor2_1 a21oi_1 inv_1 buf_1 mux2_1 xor2_1 dfrbp_1 inv_4 buf_4 and2_1 or2_1 a22oi_1 dfrbp_1}
set spare_share   0.01
set spare_minimum 10
set tie_fanout    8

# region  unit                    bus ends first
set spare_regions {
  strain    u_strain                {}
  band      u_band                  {u_band/tap_data* u_band/u_accumulator*out_*}
  fraction  g_fraction.u_frac_port  {u_band/g_fraction_read.fraction_read_q*}
  detector  u_detector              {u_detector/flag_*}
  grouping  u_grouping              {}
  output    u_output                {u_output/align_*}
  spi       u_spi                   {}
  registers u_regs                  {}
}

# Spare cells in the 80 um bank channel leave the tree builder no room for
# the bank-end registers' buffers, which it then strings along the channel
# (0.89 to 1.03 ns of skew at the slow corner, against 0.51 ns with the
# cluster outside). The fraction port's spares therefore stand at the other
# end of its bus, beside the band filter's fraction read registers at the
# corridor's mouth.

# ----------------------------------------------------------------------------
# Unit cells
# ----------------------------------------------------------------------------

proc ::spare_unit_of { name } {
  if { [regexp {^u_core\\?/([^\\/]+)\\?/(.*)$} $name -> unit rest] } {
    return [list $unit $rest]
  }
  return {}
}

set unit_cells [dict create]
set all_cells {}
set unit_flops [dict create]
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [string match sg13g2_tie* [$master getName]] } {
    continue
  }
  incr design_cells
  set place [::spare_unit_of [$inst getName]]
  if { $place == {} } {
    continue
  }
  lassign $place unit rest
  set box [$inst getBBox]
  lappend all_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $unit/$rest]
  dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}] $rest]
  if { [$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL" } {
    dict lappend unit_flops $unit $inst
  }
}

# ----------------------------------------------------------------------------
# Unit clocks
# ----------------------------------------------------------------------------

# The clock that most of the unit's flops take, followed back through its
# clock gates to the ungated net.
proc ::spare_unit_clock { flops } {
  set counts [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if { $net != "NULL" } {
      dict incr counts [$net getName]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if { $count > $most } {
      set best $name
      set most $count
    }
  }
  if { $best == "" } {
    return "NULL"
  }
  set net [[ord::get_db_block] findNet $best]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^sg13g2_s?lgcp} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

proc ::spare_centre { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Bus ends stay where they are. The free centres follow the unit's cells
# for a few rounds of nearest-centre grouping, started along the unit's
# spread in x.
proc ::spare_cluster_places { cells anchor_cells anchors count } {
  set centres {}
  foreach pattern $anchors {
    set points [lsearch -all -inline -glob -index 2 $anchor_cells $pattern]
    if { [llength $points] > 0 && [llength $centres] < $count } {
      lappend centres [::spare_centre $points]
    }
  }
  set fixed [llength $centres]
  set sorted [lsort -integer -index 0 $cells]
  set free [expr {$count - $fixed}]
  for {set k 0} {$k < $free} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $free)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 8 && $free > 0} {incr round} {
    set groups [dict create]
    foreach point $cells {
      set best 0
      set nearest ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
          set best $k
        }
      }
      dict lappend groups $best $point
    }
    for {set k $fixed} {$k < $count} {incr k} {
      if { [dict exists $groups $k] } {
        lset centres $k [::spare_centre [dict get $groups $k]]
      }
    }
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

proc ::spare_tie { kind name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_tie$kind]
  set tie [odb::dbInst_create $block $master $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [expr {$kind == "lo" ? "L_LO" : "L_HI"}]] connect $net
  $tie setDoNotTouch 1
  return $net
}

# A pin on the cluster's tie net of that kind, with a new tie once the net
# holds as many pins as Liberty allows.
proc ::spare_tie_pin { iterm kind prefix x y } {
  global spare_ties spare_tie_limit
  set key "$prefix $kind"
  if { ![dict exists $spare_ties $key] || [lindex [dict get $spare_ties $key] 1] >= $spare_tie_limit } {
    dict incr spare_ties "$key count"
    set index [expr {[dict get $spare_ties "$key count"] - 1}]
    dict set spare_ties $key [list [::spare_tie $kind ${prefix}_tie${kind}_$index $x $y] 0]
  }
  lassign [dict get $spare_ties $key] net used
  $iterm connect $net
  dict set spare_ties $key [list $net [expr {$used + 1}]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set ::spare_ties [dict create]
set ::spare_tie_limit $tie_fanout
set report [open [file join $::env(REPORTS_DIR) spares.txt] w]
puts $report [format "%-28s %-16s %10s %10s  %s" name cell x_um y_um region]
set total_count 0
set total_area 0.0
set region_cells 0
foreach {region unit anchors} $spare_regions {
  if { ![dict exists $unit_cells $unit] } {
    utl::error FLW 951 "No cells of unit $unit for the spares of region $region."
  }
  incr region_cells [llength [dict get $unit_cells $unit]]
}
set spare_target [expr {$spare_share * $design_cells}]

foreach {region unit anchors} $spare_regions {
  set cells [dict get $unit_cells $unit]
  set count [expr {max($spare_minimum, round($spare_target * [llength $cells] / $region_cells))}]
  set cluster_count [expr {int(ceil(double($count) / [llength $spare_mix]))}]
  set places [::spare_cluster_places $cells $all_cells $anchors $cluster_count]
  set clock [::spare_unit_clock [dict get $unit_flops $unit]]
  if { $clock == "NULL" } {
    utl::error FLW 952 "No clock for the spare flops of region $region."
  }

  for {set index 0} {$index < $count} {incr index} {
    set cluster [expr {$index * $cluster_count / $count}]
    if { $index == 0 || $cluster != $last_cluster } {
      set cluster_start $index
      set last_cluster $cluster
    }
    set kind [lindex $spare_mix [expr {($index - $cluster_start) % [llength $spare_mix]}]]
    set master [$db findMaster sg13g2_$kind]
    set name [format "spare_%s_%d_%03d_%s" $region $cluster $index [regsub {_\d+$} $kind ""]]
    lassign [lindex $places $cluster] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set prefix "spare_${region}_${cluster}"
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      switch -- [$mterm getName] {
        CLK     { $iterm connect $clock }
        RESET_B { ::spare_tie_pin $iterm hi $prefix $x $y }
        default { ::spare_tie_pin $iterm lo $prefix $x $y }
      }
    }
    if { [$inst findITerm CLK] == "NULL" } {
      $inst setDoNotTouch 1
    }

    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    incr total_count
    puts $report [format "%-28s %-16s %10.2f %10.2f  %s" $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
  }
  utl::info FLW 953 [format "Spares of %-10s %4d for %6d cells in %d clusters, clock %s" \
    $region $count [llength $cells] $cluster_count [$clock getName]]
}
close $report

global_connect
utl::info FLW 954 [format "Spares: %d cells, %.1f um2, for %d cells." $total_count $total_area $design_cells]
