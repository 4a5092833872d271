// ===========================================================================
// pad_analog.sv : analog pad wrapper for the monitor pins
// ===========================================================================

module pad_analog (
  inout wire pad
);

  // The core side (padres) is left open for the monitor placed later.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadAnalog u_cell (
    .pad (pad)
  );
  /* verilator lint_on PINMISSING */

endmodule
