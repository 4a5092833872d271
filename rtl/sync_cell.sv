// ===========================================================================
// sync_cell.sv : two-flop synchronizer, one chain per bit
// ===========================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kit flops keep both stages apart in synthesis, so no stage is merged
  // with a copy of the same signal elsewhere.
  generate
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      logic first;

      sg13g2_dfrbpq_1 u_stage_0 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d[i]),
        .Q       (first)
      );

      sg13g2_dfrbpq_1 u_stage_1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first),
        .Q       (q[i])
      );
    end
  endgenerate

endmodule
