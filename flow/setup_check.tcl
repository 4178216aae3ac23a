# ============================================================================
# setup_check.tcl  Untimed endpoints and clocks from check_setup
# ============================================================================

# check_setup only prints its findings, so they are taken from its output.
# An output port that is the source of a clock (the forwarded out_clk) is
# clock, not data, and needs no output delay.
proc ::untimed_findings { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]

  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  set findings {}
  set heading {}
  foreach line [split $log "\n"] {
    if { [regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what] } {
      set heading $what
      if { ![string match "unconstrained endpoint*" $what] && ![string match "*missing set_output_delay*" $what] } {
        lappend findings $line
      }
    } elseif { [regexp {^\s+(\S+)$} $line -> item] && [string match "unconstrained endpoint*" $heading] } {
      if { $item ni $clock_sources } {
        lappend findings "unconstrained endpoint $item"
      }
    }
  }
  return $findings
}
