# ============================================================================
# eco_connect.tcl  Clock gate test enables moved onto scan_en
# ============================================================================

set input_odb   $::env(ECO_CONNECT_INPUT)
set output_odb  $::env(ECO_CONNECT_OUTPUT)
set output_def  $::env(ECO_CONNECT_DEF)
set change_file $::env(ECO_CONNECT_CHANGES)
set max_fanout  $::env(ECO_MAX_FANOUT)
set gate_master $::env(ECO_GATE_MASTER)
set spares_allowed $::env(ECO_SPARES)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $input_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets by their driver
# ----------------------------------------------------------------------------

proc ::port_net { block port } {
  foreach pad_pin [[[$block findBTerm $port] getNet] getITerms] {
    foreach iterm [[$pad_pin getInst] getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
           && [$iterm getNet] ne "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  utl::error FLW 971 "No pad drives the core from port $port."
}

# Repair may build a tree of inverter pairs as well as buffers, so a net's
# polarity is followed through both.
proc ::is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc ::inverts { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc ::buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

proc ::loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend result $iterm }
  }
  return $result
}

proc ::pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::driver_name { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "-"
}

set test_mode_net [::port_net $block test_mode]
set scan_en_net   [::port_net $block scan_en]

# ----------------------------------------------------------------------------
# The test_mode tree
# ----------------------------------------------------------------------------

# A buffer whose loads, through further buffers, are all clock gate test
# enables moves as a whole; any other load keeps its buffer on test_mode.
proc ::gate_only { inst gate_master } {
  set net [::buffer_output $inst]
  if { $net eq "NULL" } { return 0 }
  foreach load [::loads $net] {
    set load_inst [$load getInst]
    if { [[$load_inst getMaster] getName] eq $gate_master && [[$load getMTerm] getName] eq "SCE" } continue
    if { [::is_buffer $load_inst] && [::gate_only $load_inst $gate_master] } continue
    return 0
  }
  return 1
}

set moves {}
set gate_count 0
set pending [list [list $test_mode_net 0]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  foreach load [::loads $net] {
    set load_inst [$load getInst]
    if { [[$load_inst getMaster] getName] eq $gate_master && [[$load getMTerm] getName] eq "SCE" } {
      lappend moves [list $load gate 1 $polarity]
    } elseif { [::is_buffer $load_inst] } {
      if { [::gate_only $load_inst $gate_master] } {
        set count 0
        set inner [list [::buffer_output $load_inst]]
        while { [llength $inner] > 0 } {
          set inner_net [lindex $inner 0]
          set inner [lrange $inner 1 end]
          foreach inner_load [::loads $inner_net] {
            if { [::is_buffer [$inner_load getInst]] } {
              lappend inner [::buffer_output [$inner_load getInst]]
            } else {
              incr count
            }
          }
        }
        lappend moves [list $load buffer $count $polarity]
      } else {
        lappend pending [list [::buffer_output $load_inst] [expr {$polarity ^ [::inverts $load_inst]}]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $gate_master } { incr gate_count }
}
set moved_gates 0
foreach move $moves { incr moved_gates [lindex $move 2] }
if { $moved_gates + 0 == 0 && $gate_count > 0 } {
  utl::warn FLW 973 "No clock gate test enable hangs on test_mode."
}

# ----------------------------------------------------------------------------
# The scan_en tree
# ----------------------------------------------------------------------------

set branches {}
set pending [list [list $scan_en_net 0]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  lappend branches [list $net $polarity]
  foreach load [::loads $net] {
    if { [::is_buffer [$load getInst]] } {
      lappend pending [list [::buffer_output [$load getInst]] [expr {$polarity ^ [::inverts [$load getInst]]}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Nearest branch with room
# ----------------------------------------------------------------------------

proc ::distance { xy net } {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [::pin_xy $iterm] x y
    set d [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if { $best eq {} || $d < $best } { set best $d }
  }
  return $best
}

set added [dict create]
set plan {}
set refused {}
foreach move $moves {
  lassign $move pin kind count polarity
  set xy [::pin_xy $pin]
  set ranked {}
  foreach item $branches {
    lassign $item branch branch_polarity
    if { $branch_polarity != $polarity } continue
    lappend ranked [list [::distance $xy $branch] [$branch getId] $branch]
  }
  set chosen {}
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set branch [lindex $candidate 2]
    set fanout [expr {[llength [::loads $branch]] + ([dict exists $added [$branch getName]] ? [dict get $added [$branch getName]] : 0)}]
    if { $fanout < $max_fanout } {
      set chosen $branch
      break
    }
  }
  if { $chosen eq {} } {
    lappend refused [list $pin fanout]
    continue
  }
  dict incr added [$chosen getName]
  lappend plan [list $pin $kind $count [$pin getNet] $chosen]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set changed_nets [dict create]
set rows {}
foreach step $plan {
  lassign $step pin kind count old_net new_net
  set old_driver [::driver_name $old_net]
  set new_driver [::driver_name $new_net]
  dict set changed_nets [$old_net getName] 1
  dict set changed_nets [$new_net getName] 1
  $pin disconnect
  $pin connect $new_net
  lappend rows [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $kind $count \
    [$old_net getName] $old_driver [$new_net getName] $new_driver]
}

# ----------------------------------------------------------------------------
# Limits of the changed branches
# ----------------------------------------------------------------------------

# The new loads are judged with placement wire estimates at the slow corner.
# A branch over a limit loses its new loads, which stay on test_mode.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set violators {}
foreach check {-max_slew -max_capacitance -max_fanout} {
  utl::teeStringBegin
  report_check_types $check -violators
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      lappend violators $pin_name
    } elseif { [string match *VIOLATED* $line] } {
      utl::error FLW 977 "Unparsed line of report_check_types $check: $line"
    }
  }
}
set over {}
foreach step $plan {
  set new_net [lindex $step 4]
  foreach iterm [$new_net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [lsearch -exact $violators $name] >= 0 } { lappend over [$new_net getName] }
  }
}
set over [lsort -unique $over]
if { [llength $over] > 0 } {
  if { $spares_allowed } {
    utl::error FLW 974 "Branches over a limit: $over. A spare buffer of the region must take them."
  }
  set kept {}
  set kept_rows {}
  foreach step $plan row $rows {
    lassign $step pin kind count old_net new_net
    if { [lsearch -exact $over [$new_net getName]] >= 0 } {
      $pin disconnect
      $pin connect $old_net
      lappend refused [list $pin "limit on [$new_net getName]"]
    } else {
      lappend kept $step
      lappend kept_rows $row
    }
  }
  set plan $kept
  set rows $kept_rows
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $change_file w]
puts $channel "# pin\tkind\tgates\told_net\told_driver\tnew_net\tnew_driver"
foreach row $rows {
  puts $channel [join $row "\t"]
}
foreach item $refused {
  lassign $item pin reason
  puts $channel "# left on test_mode: [[$pin getInst] getName]/[[$pin getMTerm] getName] ($reason)"
}
close $channel

set net_count 0
foreach step $plan {
  lassign $step pin kind count old_net new_net
  utl::info FLW 975 "[format %-6s $kind] [[$pin getInst] getName]/[[$pin getMTerm] getName] ($count gates): [$old_net getName] -> [$new_net getName]"
}
utl::info FLW 976 "$gate_count clock gates, [llength $plan] pins moved, [llength $refused] left on test_mode, [dict size $changed_nets] nets changed."

write_db $output_odb
write_def $output_def
