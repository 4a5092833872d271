// ===========================================================================
// secded_correct.sv : extended Hamming correction from a syndrome
// ===========================================================================

module secded_correct
  import esino_pkg::*;
#(
  parameter int DATA_WIDTH = 64
) (
  input  logic [secded_width(DATA_WIDTH)-1:0]  codeword,
  input  logic [secded_checks(DATA_WIDTH)-1:0] syndrome,
  input  logic                                 parity_error,
  output logic [secded_width(DATA_WIDTH)-1:0]  corrected,
  output logic                                 single,
  output logic                                 double
);

  localparam int CHECKS = secded_checks(DATA_WIDTH);
  localparam int WIDTH  = secded_width(DATA_WIDTH);

  logic [WIDTH-1:0] flip;
  logic             located;

  // error position decode
  for (genvar j = 0; j < DATA_WIDTH; j++) begin : g_data
    localparam logic [CHECKS-1:0] POSITION = CHECKS'(secded_position(j));

    assign flip[j] = parity_error & (syndrome == POSITION);
  end

  for (genvar i = 0; i < CHECKS; i++) begin : g_check
    localparam logic [CHECKS-1:0] POSITION = CHECKS'(1 << i);

    assign flip[DATA_WIDTH + i] = parity_error & (syndrome == POSITION);
  end

  assign flip[WIDTH-1] = parity_error & (syndrome == '0);

  // An odd parity whose syndrome names no bit is three or more errors, so
  // it is reported as uncorrectable rather than as a single error.
  assign located   = |flip;
  assign corrected = codeword ^ flip;
  assign single    = located;
  assign double    = (syndrome != '0) & ~located;

endmodule
