# ============================================================================
# parasitics.tcl  Routed parasitics at a corner, as sign-off extracts
# ============================================================================

# The kit's extraction rules are nominal only. Sign-off takes the slow
# corner at 1.12 and the fast corner at 0.88 times the nominal capacitance,
# with resistance unchanged, through the unit line of the SPEF, and gives
# each via the resistance of the technology LEF. The layout flow's estimate
# leaves a tenth of that in the database, so it is set here first.
array set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc ::set_lef_via_resistance { } {
  set channel [open $::env(TECH_LEF) r]
  regsub -all -line {#.*$} [read $channel] {} tech
  close $channel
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
}

proc ::scale_spef { nominal path scale } {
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
    close $in
    close $out
    error "parasitics: $nominal has no line *C_UNIT 1 PF"
  }
  fcopy $in $out
  close $in
  close $out
}

# Extracts the nominal SPEF once and writes a copy for each corner named,
# as STEM_CORNER.spef. Returns the list of corner files.
proc ::write_corner_spefs { stem corners } {
  ::set_lef_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${stem}_nominal.spef
  set files {}
  foreach corner $corners {
    ::scale_spef ${stem}_nominal.spef ${stem}_${corner}.spef $::capacitance_scale($corner)
    lappend files ${stem}_${corner}.spef
  }
  return $files
}
