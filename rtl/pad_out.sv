// ============================================================================
// pad_out.sv  Signal output pad for the 10 pF board load
// ============================================================================

module pad_out (
  input  logic c2p,
  output logic pad
);

  // The 16 mA driver has 10 pF inside its delay table (about 4.2 ns at the
  // slow corner). The 30 mA driver is half a nanosecond slower at that load.
  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p (c2p),
    .pad (pad)
  );

endmodule
