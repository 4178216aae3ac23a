# ============================================================================
# scan_timing.tcl  Scan data inputs left untimed in functional mode
# ============================================================================

# In functional mode scan_en is held low, so every scan flop takes D. The
# kit's Liberty gives the SCD checks no condition on SCE, so case analysis
# cannot turn them off, and the shift paths would be timed between clock
# domains that never shift together. They are cut here, for func only.
proc ::cut_scan_data_paths { } {
  set scan_data {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"]] {
    if { [get_property $pin lib_pin_name] == "SCD" } {
      lappend scan_data $pin
    }
  }
  if { [llength $scan_data] > 0 } {
    set_false_path -to $scan_data
  }
  return [llength $scan_data]
}
