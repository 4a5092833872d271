// ===========================================================================
// pad_in.sv : input pad wrapper
// ===========================================================================

module pad_in (
  input  wire  pad,
  output logic to_core
);

  // Supply pins are joined by the flow's global connections.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (to_core)
  );
  /* verilator lint_on PINMISSING */

endmodule
