// ===========================================================================
// scan_out_mux.sv : scan output select in front of an output pad
// ===========================================================================

module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic select,
  output logic out
);

  // A kit cell, so synthesis keeps the mux while its scan input is still
  // tied low. The flow reconnects that input to the end of a chain.
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (select),
    .X  (out)
  );

endmodule
