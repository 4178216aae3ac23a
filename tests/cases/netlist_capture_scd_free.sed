# netlist_capture_scd_free.sed  Moves the capture registers' scan inputs to capture_d
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\/u_capture\/din_q\[\([0-9]*\)\][$ ].*/ { h; s//capture_d[\1]/; x }
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\/u_capture\/din_valid_q[$ ]/ { h; s/.*/capture_d[16]/; x }
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\/u_capture\/pulse_start_q[$ ]/ { h; s/.*/capture_d[17]/; x }
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\/u_capture\/\(din_q\[[0-9]*\]\|din_valid_q\|pulse_start_q\)[$ ]/,/);$/ {
  /\.SCD(/ { G; s/\.SCD([^)]*)\(.*\)\n\(.*\)/.SCD(\2)\1/ }
}
