# ============================================================================
# pad_ring.tcl  Pad ring, corners, I/O fillers and bond pads
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pads by pin order
# ----------------------------------------------------------------------------

# Each side is listed in pin order, counterclockwise from pin 1 at the north
# end of the west side. A signal pad is the pad cell on its port's net, and
# the n-th supply pad of a kind is u_pad_<kind>_<n>.
set pin_order {
  west  {clk din[15] din[14] din[13] din[12] din[11] din[10] din[9] din[8]
         din[7] din[6] din[5] din[4] din[3] din[2] din[1] din[0]}
  south {VDD VSS IOVDD IOVSS VDD VSS IOVDD IOVSS out_data[5] out_data[4]
         out_data[3] VDD VSS out_data[2] out_data[1] out_data[0] alarm}
  east  {out_clk out_valid out_type IOVDD IOVSS out_data[15] out_data[14]
         out_data[13] out_data[12] out_data[11] IOVDD IOVSS out_data[10]
         out_data[9] out_data[8] out_data[7] out_data[6]}
  north {VSS VDD scan_en test_mode rst_n VSS VDD IOVSS IOVDD spi_miso
         spi_mosi spi_cs_n spi_sck VSS VDD pulse_start din_valid}
}

proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Port $port of the pin order is not in the netlist."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT} } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "Port $port has no pad cell."
}

set supply_count [dict create VDD 0 VSS 0 IOVDD 0 IOVSS 0]
set side_pads [dict create]
foreach {side names} $pin_order {
  set pads {}
  foreach name $names {
    if { [dict exists $supply_count $name] } {
      set index [dict get $supply_count $name]
      dict incr supply_count $name
      set pad "u_pad_[string tolower $name]_$index"
      if { [$block findInst $pad] == "NULL" } {
        utl::error FLW 903 "Supply pad $pad is not in the netlist."
      }
    } else {
      set pad [pad_of_port $block $name]
    }
    lappend pads $pad
  }
  dict set side_pads $side $pads
}

set pad_count 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    incr pad_count
  }
}
set listed [llength [concat {*}[dict values $side_pads]]]
if { $pad_count != $listed } {
  utl::error FLW 904 "The netlist has $pad_count pad cells and the pin order lists $listed."
}

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# The rows run left to right on north and south and bottom to top on east
# and west, so the west and north lists are reversed against pin order.
place_pads -row IO_WEST [lreverse [dict get $side_pads west]]
place_pads -row IO_SOUTH [dict get $side_pads south]
place_pads -row IO_EAST [dict get $side_pads east]
place_pads -row IO_NORTH [lreverse [dict get $side_pads north]]

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

set bond_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat {*}[dict values $side_pads]] \
  -offset [list 5.0 $bond_y]

remove_io_rows
