# netlist_gate_closed.sed  Holds the register file's read clock gate shut
/u_core\/u_regs\/u_read_gate\/u_cell /,/);/s/\.GATE([^)]*)/.GATE(1'b0)/
