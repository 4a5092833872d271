// ===========================================================================
// pad_out.sv : output pad wrapper
// ===========================================================================

module pad_out (
  input  logic from_core,
  output wire  pad
);

  // The 30 mA driver is used because at 10 pF it gives an edge of about
  // 2.5 ns at the slow corner against 3.8 ns for the 16 mA one, which keeps
  // the 100 MHz link's eye open within its 5 ns output window.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );
  /* verilator lint_on PINMISSING */

endmodule
