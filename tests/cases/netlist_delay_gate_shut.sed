# netlist_delay_gate_shut.sed  Holds the delay line gate shut
/u_core\/u_strain\/u_delay_gate\/u_cell /,/);/s/\.GATE([^)]*)/.GATE(1'b0)/
