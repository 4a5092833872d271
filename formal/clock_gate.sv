// ===========================================================================
// clock_gate.sv : formal model of the word clock gate
// ===========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // latch, open while the clock is low
  logic held = 1'b0;
  logic open_value;

  always @($global_clock) begin
    held <= open_value;
  end

  assign open_value = clk ? held : (enable || test_enable);
  assign gated_clk  = clk && open_value;

endmodule
