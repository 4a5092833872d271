// ===========================================================================
// reset_sync.sv : reset with asynchronous assertion and synchronous release
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the pin drives the reset tree directly, so scan can
  // control every asynchronous reset. A single mux cell keeps the released
  // reset free of glitches.
  clock_mux u_test_mux (
    .clock_0   (released),
    .clock_1   (rst_n_in),
    .select    (test_mode),
    .clock_out (rst_n_out)
  );

endmodule
