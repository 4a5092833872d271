// ===========================================================================
// sg13g2_slgcp_1.sv : clock gate model for netlist simulation
// ===========================================================================

// The kit's Liberty describes this cell by a state table, which the models
// made from Liberty leave out.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
