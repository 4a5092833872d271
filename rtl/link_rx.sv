// ===========================================================================
// link_rx.sv : inbound link capture, framing and message split
// ===========================================================================

module link_rx (
  input  logic          clk,
  input  logic          rst_n,

  // north pads
  input  logic          in_valid,
  input  logic [15:0]   in_data,

  // state
  input  logic          core_running,
  input  logic          core_in_reset,
  input  logic          ready_sent,
  input  logic [7:0]    ready_epoch,
  output logic          link_open,

  // request queue
  output logic          request_push,
  output logic [31:0]   request_data,

  // fill queue
  output logic          fill_push,
  output logic [159:0]  fill_data
);

  localparam logic [1:0] TYPE_REQUEST = 2'b00;
  localparam logic [1:0] TYPE_FLUSH   = 2'b01;
  localparam logic [1:0] TYPE_START   = 2'b10;
  localparam logic [1:0] TYPE_FILL    = 2'b11;

  // capture registers
  logic        valid_q;
  logic [15:0] data_q;
  logic        sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      sampled <= 1'b0;
    end else begin
      valid_q <= in_valid;
      data_q  <= in_data;
      sampled <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Framing
  // -------------------------------------------------------------------------
  // After reset no beat is taken until valid has been low, because the
  // link may have been released in the middle of a message. The cleared
  // valid_q is no sample, so only a low level captured after the release
  // aligns the framing.
  logic          aligned;
  logic [3:0]    beat;
  logic [3:0]    last_beat;
  logic [3:0]    header_last;
  logic [15:0]   header;
  logic [143:0]  payload;
  logic          complete;

  always_comb begin
    if (data_q[15:14] != TYPE_FILL) begin
      header_last = 4'd1;
    end else if (data_q[13]) begin
      header_last = 4'd5;
    end else begin
      header_last = 4'd9;
    end
  end

  assign complete = aligned && valid_q && (beat != 4'd0) && (beat == last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned   <= 1'b0;
      beat      <= '0;
      last_beat <= '0;
      header    <= '0;
    end else if (!aligned || !valid_q) begin
      aligned <= !valid_q && sampled;
      beat    <= '0;
    end else if (beat == 4'd0) begin
      beat      <= 4'd1;
      last_beat <= header_last;
      header    <= data_q;
    end else if (complete) begin
      beat <= '0;
    end else begin
      beat <= beat + 4'd1;
    end
  end

  // Data beat k fills bits 16k-1 to 16k-16, and the header clears the
  // field, so a word fill leaves bits 143:80 at zero. Each beat has its own
  // constant select, because Yosys writes a variable select back with a
  // negative base that the simulator reads as out of range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (aligned && valid_q) begin
      if (beat == 4'd0) begin
        payload <= '0;
      end else begin
        for (int k = 1; k <= 9; k++) begin
          if (beat == 4'(k)) begin
            payload[16*k-16 +: 16] <= data_q;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Start and link open
  // -------------------------------------------------------------------------
  // Every Ready voids all that came before it, so the link closes when a
  // Ready leaves and opens again only on a Start with that Ready's epoch.
  // A reset of either domain forgets the epoch until the header of the
  // next Ready has left, so a late Start for a Ready from before the reset
  // is dropped. The core reset is seen as the answer queue's core side
  // holding, which lasts through its handshake however short the reset.
  // A Ready that leaves while that hold is seen was queued before the
  // reset, so the hold wins.
  logic [1:0] kind;
  logic       epoch_current;
  logic       start_match;

  assign kind        = header[15:14];
  assign start_match = complete && (kind == TYPE_START) && epoch_current && (header[7:0] == ready_epoch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_current <= 1'b0;
    end else if (core_in_reset) begin
      epoch_current <= 1'b0;
    end else if (ready_sent) begin
      epoch_current <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open <= 1'b0;
    end else if (ready_sent || core_in_reset || !core_running) begin
      link_open <= 1'b0;
    end else if (start_match) begin
      link_open <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Message split
  // -------------------------------------------------------------------------
  // The push leaves one cycle after the last beat, from the header and
  // payload registers, which the next message overwrites only at the end
  // of that cycle. The fill queue needs no back pressure: a fill takes at
  // least six link cycles on the wire, and the core pops fills ahead of
  // all other slot users once it runs, so four entries never fill up.
  logic deliver;

  assign deliver = complete && link_open && core_running && !ready_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_push <= 1'b0;
      fill_push    <= 1'b0;
    end else begin
      request_push <= deliver && ((kind == TYPE_REQUEST) || (kind == TYPE_FLUSH));
      fill_push    <= deliver && (kind == TYPE_FILL);
    end
  end

  assign request_data = {header, payload[15:0]};
  assign fill_data    = {header, payload};

endmodule
