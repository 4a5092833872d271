// ===========================================================================
// link_tx.sv : outbound message serializer and transmit registers
// ===========================================================================

module link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         power_rst_n,

  // answer queue
  input  logic         answer_valid,
  input  logic [47:0]  answer_data,
  output logic         answer_pop,

  // south pads
  output logic         out_valid,
  output logic [15:0]  out_data,

  // epoch for the receiver
  output logic         ready_sent,
  output logic [7:0]   ready_epoch
);

  localparam logic [1:0] TYPE_FETCH = 2'b01;
  localparam logic [1:0] TYPE_READY = 2'b10;

  // -------------------------------------------------------------------------
  // Serializer
  // -------------------------------------------------------------------------
  // A message is taken whole from the queue at its first beat, so a core
  // reset that clears the queue never cuts a message on the wire.
  logic [15:0] first;
  logic [1:0]  kind;
  logic        is_ready;
  logic [1:0]  remaining;
  logic [31:0] later;

  assign kind       = answer_data[47:46];
  assign is_ready   = (kind == TYPE_READY);
  assign answer_pop = (remaining == 2'd0) && answer_valid;

  always_comb begin
    first = answer_data[47:32];
    if (is_ready) begin
      first[7:0] = ready_epoch + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      later     <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
      later     <= {later[15:0], 16'h0000};
      out_valid <= 1'b1;
      out_data  <= later[31:16];
    end else if (answer_valid) begin
      remaining <= (kind == TYPE_FETCH) ? 2'd2 : 2'd1;
      later     <= answer_data[31:0];
      out_valid <= 1'b1;
      out_data  <= first;
    end else begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end
  end

  // Ready count
  // The count of Readys sent is the epoch of the last one. Only a reset of
  // both domains together clears it, so consecutive Readys always differ
  // and an epoch comes back only after 256 Readys.
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      ready_epoch <= '0;
    end else if (answer_pop && is_ready) begin
      ready_epoch <= first[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sent <= 1'b0;
    end else begin
      ready_sent <= answer_pop && is_ready;
    end
  end

endmodule
