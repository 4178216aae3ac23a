# ============================================================================
# modes.tcl  Functional and shift modes for repair on the built tree
# ============================================================================

# Repair works on every scene at once, so the shift mode joins the
# functional one at both corners and scan paths get hold repair too. The
# functional constraints are read again because port delays follow the
# built tree. Naming the first mode replaces the flow's default mode and
# its constraints. The new scenes get parasitics only from the next
# estimate.
proc ::load_functional_mode { } {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc ::add_shift_mode { } {
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}
