// ===========================================================================
// cdc_fifo.sv : Gray-pointer clock-crossing queue, reset as a unit
// ===========================================================================

module cdc_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 5
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_peer_reset,

  // read side, first word falls through
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             pop,
  output logic             read_peer_reset,

  // scan shift
  input  logic             test_enable
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // Gray code
  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] count;
    count[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // -------------------------------------------------------------------------
  // Unit reset
  // -------------------------------------------------------------------------
  // After its own reset a side stays held until the other side has answered
  // with an acknowledge, and it is also held while it sees the other side
  // held. A held side blocks its outputs and clears its pointers at the
  // clock edge that ends the first blocked cycle, so a transfer is either
  // whole or absent. The release waits two cycles more after the echo,
  // because the peer's cleared Gray pointer crosses on a chain of its own.
  // Each side publishes a released flag that resets to 0, so no register
  // needs a set.
  logic write_released;
  logic write_ack;
  logic write_peer_released;
  logic write_peer_hold;
  logic write_echo;
  logic write_echo_last;
  logic write_block;

  logic read_released;
  logic read_ack;
  logic read_peer_released;
  logic read_peer_hold;
  logic read_echo;
  logic read_echo_last;
  logic read_block;

  sync_cell u_sync_read_released (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_released),
    .q     (write_peer_released)
  );

  sync_cell u_sync_read_ack (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_ack),
    .q     (write_echo)
  );

  assign write_peer_hold = !write_peer_released;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_released  <= 1'b0;
      write_ack       <= 1'b0;
      write_echo_last <= 1'b0;
    end else begin
      write_ack       <= write_peer_hold;
      write_echo_last <= write_echo;
      if (write_echo && write_echo_last) begin
        write_released <= 1'b1;
      end
    end
  end

  assign write_block      = !write_released || write_peer_hold;
  assign write_peer_reset = write_peer_hold;

  sync_cell u_sync_write_released (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_released),
    .q     (read_peer_released)
  );

  sync_cell u_sync_write_ack (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_ack),
    .q     (read_echo)
  );

  assign read_peer_hold = !read_peer_released;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_released  <= 1'b0;
      read_ack       <= 1'b0;
      read_echo_last <= 1'b0;
    end else begin
      read_ack       <= read_peer_hold;
      read_echo_last <= read_echo;
      if (read_echo && read_echo_last) begin
        read_released <= 1'b1;
      end
    end
  end

  assign read_block      = !read_released || read_peer_hold;
  assign read_peer_reset = read_peer_hold;

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  logic [WIDTH-1:0]     words [DEPTH];
  logic [ADDR_BITS:0]   write_count;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   read_gray_seen;
  logic [ADDR_BITS:0]   used;
  logic [ADDR_BITS:0]   write_count_next;
  logic                 accept;

  sync_cell #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_read_gray (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign used             = write_count - from_gray(read_gray_seen);
  assign write_ready      = !write_block && !used[ADDR_BITS];
  assign accept           = push && write_ready;
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_block) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (accept) begin
      write_count <= write_count_next;
      write_gray  <= to_gray(write_count_next);
    end
  end

  // storage
  // Each word has its own clock gate, because the kit has no flop with an
  // enable and a mux in front of every storage bit would double the queue.
  // The words have no reset, because the read side can still copy one for
  // a cycle or two after this side's reset, and it must copy the word that
  // was written. The pointers alone mark the words empty.
  generate
    for (genvar i = 0; i < DEPTH; i++) begin : store
      logic             word_clk;
      logic [WIDTH-1:0] word;

      clock_gate u_clock_gate (
        .clk         (write_clk),
        .enable      (accept && (write_count[ADDR_BITS-1:0] == ADDR_BITS'(i))),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign words[i] = word;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------
  // The head word is copied into a register of the read domain, so the
  // reader sees a flop and the crossing ends at that register. A word
  // leaves the store when it is copied, which frees its place one word
  // early and leaves the queue one word deeper than its store.
  logic [ADDR_BITS:0] read_count;
  logic [ADDR_BITS:0] read_count_next;
  logic [ADDR_BITS:0] write_gray_seen;
  logic               stored;
  logic               head_valid;
  logic [WIDTH-1:0]   head;
  logic               take;
  logic               load;

  sync_cell #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_write_gray (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign stored          = (read_gray != write_gray_seen);
  assign read_valid      = head_valid && !read_block;
  assign read_data       = head;
  assign take            = pop && read_valid;
  assign load            = stored && (!head_valid || take);
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
      head_valid <= 1'b0;
    end else if (read_block) begin
      read_count <= '0;
      read_gray  <= '0;
      head_valid <= 1'b0;
    end else if (load) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head <= '0;
    end else if (load && !read_block) begin
      head <= words[read_count[ADDR_BITS-1:0]];
    end
  end

endmodule
