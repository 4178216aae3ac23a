# netlist_delay_gate_sce.sed  Ties the delay line gate's test enable low
/u_core\/u_strain\/u_delay_gate\/u_cell /,/);/s/\.SCE([^)]*)/.SCE(1'b0)/
