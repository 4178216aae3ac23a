# netlist_capture_port.sed  Adds the free input bus capture_d to the top
s/^module anguilla_chip (/&capture_d,\n    /
s/^ input \[15:0\] din;$/&\n input [17:0] capture_d;/
