# ============================================================================
# sce_trace.tcl  Traces every clock gate test enable to its source
# ============================================================================

set gate_master $::env(SCE_TRACE_MASTER)
set required    $::env(SCE_TRACE_REQUIRED)

read_db $::env(SCE_TRACE_ODB)
set block [ord::get_db_block]

if { [info exists ::env(SCE_TRACE_EDIT)] && $::env(SCE_TRACE_EDIT) ne "" } {
  source $::env(SCE_TRACE_EDIT)
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Back through buffers and inverters to the first other driver, which must
# be the scan_en pad at even polarity.
proc ::source_of { iterm } {
  set polarity 0
  set hops 0
  while 1 {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return [list open - $hops $polarity] }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [[$candidate getMTerm] getIoType] eq "OUTPUT" } { set driver $candidate }
    }
    if { $driver eq {} } {
      if { [llength [$net getBTerms]] > 0 } {
        return [list port [[lindex [$net getBTerms] 0] getName] $hops $polarity]
      }
      return [list undriven [$net getName] $hops $polarity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      if { [string match sg13g2_inv_* $master] } { set polarity [expr {!$polarity}] }
      incr hops
      set iterm [$inst findITerm A]
      continue
    }
    if { [string match sg13g2_tie* $master] } {
      return [list tie [$inst getName] $hops $polarity]
    }
    foreach pad_pin [$inst getITerms] {
      set pad_net [$pad_pin getNet]
      if { $pad_net eq "NULL" } continue
      foreach bterm [$pad_net getBTerms] {
        if { [$bterm getSigType] eq "SIGNAL" } {
          return [list port [$bterm getName] $hops $polarity]
        }
      }
    }
    return [list cell "[$inst getName]/[[$driver getMTerm] getName]" $hops $polarity]
  }
}

set gates 0
set on_scan_en 0
set faults {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master } continue
  incr gates
  lassign [::source_of [$inst findITerm SCE]] kind name hops polarity
  set verdict fault
  if { $kind eq "port" && $name eq "scan_en" && !$polarity } {
    set verdict ok
    incr on_scan_en
  } else {
    lappend faults [$inst getName]
  }
  puts [format "sce %-5s %-55s %-6s %-24s %d repeaters%s" $verdict [$inst getName] $kind $name $hops \
    [expr {$polarity ? ", inverted" : ""}]]
}

if { $gates == 0 } {
  puts "sce trace: no $gate_master in the design"
  exit 1
}
puts "sce trace: $on_scan_en of $gates clock gate test enables on scan_en, [llength $faults] elsewhere"
if { $required && [llength $faults] > 0 } {
  exit 1
}
