// ===========================================================================
// secded_encode.sv : extended Hamming encoder
// ===========================================================================

module secded_encode
  import esino_pkg::*;
#(
  parameter int DATA_WIDTH = 64
) (
  input  logic [DATA_WIDTH-1:0]               data,
  output logic [secded_width(DATA_WIDTH)-1:0] codeword
);

  localparam int CHECKS = secded_checks(DATA_WIDTH);

  logic [CHECKS-1:0] check;

  // check bits
  for (genvar i = 0; i < CHECKS; i++) begin : g_check
    localparam logic [127:0] MASK = secded_mask(DATA_WIDTH, i);

    assign check[i] = ^(data & MASK[DATA_WIDTH-1:0]);
  end

  // codeword with overall parity on top
  assign codeword = {^{check, data}, check, data};

endmodule
