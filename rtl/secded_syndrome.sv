// ===========================================================================
// secded_syndrome.sv : extended Hamming syndrome and parity
// ===========================================================================

module secded_syndrome
  import esino_pkg::*;
#(
  parameter int DATA_WIDTH = 64
) (
  input  logic [secded_width(DATA_WIDTH)-1:0]  codeword,
  output logic [secded_checks(DATA_WIDTH)-1:0] syndrome,
  output logic                                 parity_error
);

  localparam int CHECKS = secded_checks(DATA_WIDTH);

  // data bits under each check, and the stored check bit itself
  for (genvar i = 0; i < CHECKS; i++) begin : g_syndrome
    localparam logic [127:0] MASK = secded_mask(DATA_WIDTH, i);

    assign syndrome[i] = ^(codeword[DATA_WIDTH-1:0] & MASK[DATA_WIDTH-1:0]) ^ codeword[DATA_WIDTH + i];
  end

  assign parity_error = ^codeword;

endmodule
