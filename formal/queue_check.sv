// ===========================================================================
// queue_check.sv : clock-crossing queue proof harness and properties
// ===========================================================================

// The harness runs on the global step of the solver. A signal named *_rise
// is true in the step before that clock's rising edge, so the design values
// read with it are those that the edge samples.

module queue_check #(
  parameter int ADDR_BITS         = 1,
  parameter int RELEASE_EDGES     = 17,
  parameter int RESET_OWN_EDGES   = 10,
  parameter int RESET_OTHER_EDGES = 10,
  parameter int HOLD_EDGES        = 3,
  parameter int OLD_EDGES         = 3,
  parameter int RATIO             = 2
) ();

  localparam int PTR       = ADDR_BITS + 1;
  localparam int COUNT     = PTR + 1;
  localparam int DEPTH     = 1 << ADDR_BITS;
  localparam int RESET_CAP = RESET_OWN_EDGES > RESET_OTHER_EDGES ? RESET_OWN_EDGES : RESET_OTHER_EDGES;

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    for (int i = PTR - 1; i >= 0; i--) begin
      from_gray[i] = (i == PTR - 1) ? gray[i] : from_gray[i+1] ^ gray[i];
    end
  endfunction

  function automatic logic one_hot(input logic [PTR-1:0] value);
    one_hot = (value != '0) && ((value & (value - 1'b1)) == '0);
  endfunction

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic write_clk   = 1'b0;
  logic read_clk    = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n  = 1'b0;

  logic write_toggle;
  logic read_toggle;
  logic write_rst_next;
  logic read_rst_next;

  assign write_toggle   = $anyseq;
  assign read_toggle    = $anyseq;
  assign write_rst_next = $anyseq;
  assign read_rst_next  = $anyseq;

  always @($global_clock) begin
    write_clk   <= write_clk ^ write_toggle;
    read_clk    <= read_clk ^ read_toggle;
    write_rst_n <= write_rst_next;
    read_rst_n  <= read_rst_next;
  end

  logic write_clk_next;
  logic read_clk_next;
  logic write_rise;
  logic read_rise;
  logic write_edge;
  logic read_edge;

  assign write_clk_next = write_clk ^ write_toggle;
  assign read_clk_next  = read_clk ^ read_toggle;
  assign write_rise = !write_clk && write_toggle;
  assign read_rise  = !read_clk && read_toggle;
  assign write_edge = write_rise && write_rst_next;
  assign read_edge  = read_rise && read_rst_next;

  // A reset may fall at any time, and it ends away from an own edge, as the
  // reset synchronizer releases it one clock-to-output after one. A reset
  // pin is held for at least 10 link cycles with both clocks running, so
  // each internal reset covers at least RESET_OWN_EDGES own and
  // RESET_OTHER_EDGES other rising edges. The short case (one own edge)
  // is weaker than the specification and kept for comparison.
  logic [3:0] write_reset_own   = '0;
  logic [3:0] write_reset_other = '0;
  logic [3:0] read_reset_own    = '0;
  logic [3:0] read_reset_other  = '0;

  function automatic logic [3:0] count_edge(input logic [3:0] count, input logic rise);
    count_edge = (rise && count < RESET_CAP) ? count + 1'b1 : count;
  endfunction

  always @($global_clock) begin
    write_reset_own   <= write_rst_next ? 4'd0 : count_edge(write_reset_own, write_rise);
    write_reset_other <= write_rst_next ? 4'd0 : count_edge(write_reset_other, read_rise);
    read_reset_own    <= read_rst_next ? 4'd0 : count_edge(read_reset_own, read_rise);
    read_reset_other  <= read_rst_next ? 4'd0 : count_edge(read_reset_other, write_rise);
  end

  always @* begin
    if (!write_rst_n && write_rst_next) begin
      assume (write_reset_own >= RESET_OWN_EDGES && write_reset_other >= RESET_OTHER_EDGES && !write_rise);
    end
    if (!read_rst_n && read_rst_next) begin
      assume (read_reset_own >= RESET_OWN_EDGES && read_reset_other >= RESET_OTHER_EDGES && !read_rise);
    end
  end

  // Neither clock rises more than RATIO times between two rises of the
  // other, which holds for any two periods within a factor of RATIO + 1.
  logic [2:0] write_run = '0;
  logic [2:0] read_run  = '0;

  always @($global_clock) begin
    write_run <= read_rise ? 3'd0 : write_run + write_rise;
    read_run  <= write_rise ? 3'd0 : read_run + read_rise;
  end

  always @* begin
    assume (write_run <= RATIO);
    assume (read_run <= RATIO);
  end

  // -------------------------------------------------------------------------
  // Queue
  // -------------------------------------------------------------------------
  logic       push;
  logic       pop;
  logic [0:0] write_data;
  logic       write_ready;
  logic       write_peer_reset;
  logic       read_valid;
  logic [0:0] read_data;
  logic       read_peer_reset;

  assign push       = $anyseq;
  assign pop        = $anyseq;
  assign write_data = $anyseq;

  cdc_fifo dut (
    .write_clk        (write_clk),
    .write_rst_n      (write_rst_n),
    .push             (push),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .write_peer_reset (write_peer_reset),
    .read_clk         (read_clk),
    .read_rst_n       (read_rst_n),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .pop              (pop),
    .read_peer_reset  (read_peer_reset),
    .test_enable      (1'b0)
  );

  // internal signals, connected by the proof script after flattening
  (* keep *) logic           probe_write_block;
  (* keep *) logic           probe_read_block;
  (* keep *) logic           probe_write_released;
  (* keep *) logic           probe_read_released;
  (* keep *) logic           probe_write_ack;
  (* keep *) logic           probe_read_ack;
  (* keep *) logic           probe_write_echo;
  (* keep *) logic           probe_read_echo;
  (* keep *) logic           probe_accept;
  (* keep *) logic           probe_load;
  (* keep *) logic [PTR-1:0] probe_write_gray;
  (* keep *) logic [PTR-1:0] probe_read_gray;
  (* keep *) logic [PTR-1:0] probe_write_count;
  (* keep *) logic [PTR-1:0] probe_read_count;
  (* keep *) logic           probe_head_valid;
  (* keep *) logic [PTR-1:0] probe_write_used;
  (* keep *) logic [PTR-1:0] probe_write_gray_seen;

  logic accept;
  logic take;

  // a push at the edge at which the write reset falls still writes its word
  assign accept = write_rise && push && write_ready;
  assign take   = read_edge && pop && read_valid;

  // -------------------------------------------------------------------------
  // Release after both resets
  // -------------------------------------------------------------------------
  logic [5:0] write_edges_up = '0;
  logic [5:0] read_edges_up  = '0;

  always @($global_clock) begin
    if (!write_rst_next || !read_rst_next) begin
      write_edges_up <= '0;
      read_edges_up  <= '0;
    end else begin
      write_edges_up <= write_edges_up + (write_rise && write_edges_up != '1);
      read_edges_up  <= read_edges_up + (read_rise && read_edges_up != '1);
    end
  end

`ifdef CHECK_RELEASE
  always @* begin
    if (write_rst_n && read_rst_n) begin
      assert (write_edges_up < RELEASE_EDGES || !probe_write_block);
      assert (read_edges_up < RELEASE_EDGES || !probe_read_block);
    end
  end
`endif

  // -------------------------------------------------------------------------
  // No pointer step while the other side is held
  // -------------------------------------------------------------------------
  // A side is held from its reset until its released flag rises. The other
  // side learns of it through a synchronizer, so it may still step at its
  // first HOLD_EDGES edges.
  logic       write_held;
  logic       read_held;
  logic [2:0] write_held_read_edges = '0;
  logic [2:0] read_held_write_edges = '0;

  assign write_held = !write_rst_n || !probe_write_released;
  assign read_held  = !read_rst_n || !probe_read_released;

  always @($global_clock) begin
    if (!write_held) begin
      write_held_read_edges <= '0;
    end else if (read_rise && write_held_read_edges != '1) begin
      write_held_read_edges <= write_held_read_edges + 1'b1;
    end
    if (!read_held) begin
      read_held_write_edges <= '0;
    end else if (write_rise && read_held_write_edges != '1) begin
      read_held_write_edges <= read_held_write_edges + 1'b1;
    end
  end

`ifdef CHECK_HOLD
  always @* begin
    if (write_edge && read_held && read_held_write_edges >= HOLD_EDGES) begin
      assert (!(probe_accept && !probe_write_block));
    end
    if (read_edge && write_held && write_held_read_edges >= HOLD_EDGES) begin
      assert (!(probe_load && !probe_read_block));
    end
  end
`endif

  // -------------------------------------------------------------------------
  // Gray pointers
  // -------------------------------------------------------------------------
  logic [PTR-1:0] write_gray_last  = '0;
  logic [PTR-1:0] read_gray_last   = '0;
  logic           write_block_last = 1'b1;
  logic           read_block_last  = 1'b1;

  always @($global_clock) begin
    write_gray_last  <= probe_write_gray;
    read_gray_last   <= probe_read_gray;
    write_block_last <= probe_write_block;
    read_block_last  <= probe_read_block;
  end

`ifdef CHECK_GRAY
  // the clear of a held side is exempt
  always @* begin
    if (write_rst_n && !write_block_last && probe_write_gray != write_gray_last) begin
      assert (one_hot(probe_write_gray ^ write_gray_last));
    end
    if (read_rst_n && !read_block_last && probe_read_gray != read_gray_last) begin
      assert (one_hot(probe_read_gray ^ read_gray_last));
    end
  end
`endif

  // -------------------------------------------------------------------------
  // Word order, one marked word
  // -------------------------------------------------------------------------
  // The first word written as 1 is the marked word, and every later word
  // is written as 0. Pushes and pops are numbered from the last clear of
  // each side's pointer. The marked word may be lost only if a reset falls
  // after its push, or if it was pushed while the read side was held. It
  // must never leave twice, out of its place, or after a read reset. After
  // a write reset it may leave only at the first OLD_EDGES read edges at or
  // after the fall of the reset.
  logic [COUNT-1:0] push_count   = '0;
  logic [COUNT-1:0] pop_count    = '0;
  logic [COUNT-1:0] mark_index   = '0;
  logic             mark_pushed  = 1'b0;
  logic             mark_taken   = 1'b0;
  logic             mark_may_go  = 1'b0;
  logic             mark_no_more = 1'b0;
  logic             mark_write_reset = 1'b0;
  logic [2:0]       mark_read_edges  = '0;
  logic             write_fall;
  logic             read_fall;
  logic [2:0]       edges_now;
  logic             order_error = 1'b0;
  logic             old_error   = 1'b0;

  assign write_fall = write_rst_n && !write_rst_next;
  assign read_fall  = read_rst_n && !read_rst_next;
  assign edges_now  = mark_read_edges + read_rise;

`ifndef MITER
  always @* begin
    if (mark_pushed) begin
      assume (!(accept && write_data[0]));
    end
  end
`endif

  always @($global_clock) begin
    if (probe_write_block) begin
      push_count <= '0;
    end else if (accept) begin
      push_count <= push_count + 1'b1;
    end

    if (probe_read_block) begin
      pop_count <= '0;
    end else if (take) begin
      pop_count <= pop_count + 1'b1;
    end

    // read edges after a write reset, from the first at or after the fall
    if (mark_pushed && !mark_write_reset && write_fall) begin
      mark_write_reset <= 1'b1;
      mark_read_edges  <= read_rise ? 3'd1 : 3'd0;
    end else if (mark_write_reset && read_rise && mark_read_edges != '1) begin
      mark_read_edges <= mark_read_edges + 1'b1;
    end

    if (accept && write_data[0] && !mark_pushed) begin
      mark_pushed  <= 1'b1;
      mark_index   <= push_count;
      mark_may_go  <= read_held || write_fall || read_fall;
      mark_no_more <= read_held || read_fall;
    end
    if (mark_pushed && (write_fall || read_fall)) begin
      mark_may_go <= 1'b1;
    end
    if (mark_pushed && read_fall) begin
      mark_no_more <= 1'b1;
    end

    if (take) begin
      if (read_data[0]) begin
        mark_taken <= 1'b1;
        if (!mark_pushed || mark_taken || pop_count != mark_index) begin
          order_error <= 1'b1;
        end
        if (mark_no_more || (mark_write_reset && edges_now > OLD_EDGES)) begin
          old_error <= 1'b1;
        end
      end else if (mark_pushed && !mark_taken && !mark_may_go && pop_count == mark_index) begin
        order_error <= 1'b1;
      end
    end
  end

`ifdef CHECK_ORDER
  // Each side's count matches its own pointer while it is free, and neither
  // pointer runs more than a queue ahead of the other. These are proved in
  // one assertion with the property, so that the solver can use them.
  logic order_held;

  always @* begin
    order_held = !order_error;
    if (!probe_write_block && !write_block_last) begin
      order_held &= push_count[PTR-1:0] == probe_write_count;
    end
    if (!probe_read_block && !read_block_last) begin
      order_held &= PTR'(pop_count + probe_head_valid) == probe_read_count;
    end
    if (!probe_write_block && !probe_read_block) begin
      order_held &= COUNT'(push_count - pop_count) <= COUNT'(DEPTH + 1);
      order_held &= PTR'(probe_write_count - probe_read_count) <= PTR'(DEPTH);
      order_held &= probe_write_used <= PTR'(DEPTH);
      order_held &= PTR'(from_gray(probe_write_gray_seen) - probe_read_count) <= PTR'(DEPTH);
    end
    assert (order_held);
  end
`endif

`ifdef CHECK_OLD
  always @* begin
    assert (!old_error);
  end
`endif

  // -------------------------------------------------------------------------
  // Reset handshake
  // -------------------------------------------------------------------------
  // An acknowledge answers a side's reset if the peer wrote it at a peer
  // edge out of reset, after that reset began, while seeing the side held,
  // and the peer has not been reset since. A released flag may rise only at
  // an own edge after such an answer was seen high with the side out of
  // reset, and with the echo high at that edge and at the own edge before
  // it. A side's port stays blocked while its flag is low or while it sees
  // the peer held, and it sees the peer released only if the peer's flag
  // has been high since the side's reset began.
  logic read_ack_fresh       = 1'b0;
  logic write_ack_fresh      = 1'b0;
  logic write_answered       = 1'b0;
  logic read_answered        = 1'b0;
  logic write_echo_before    = 1'b0;
  logic read_echo_before     = 1'b0;
  logic write_may_release    = 1'b0;
  logic read_may_release     = 1'b0;
  logic read_released_since  = 1'b0;
  logic write_released_since = 1'b0;
  logic write_answered_now;
  logic read_answered_now;

  assign write_answered_now = write_answered || (write_rst_n && read_ack_fresh && probe_read_ack);
  assign read_answered_now  = read_answered || (read_rst_n && write_ack_fresh && probe_write_ack);

  always @($global_clock) begin
    if (write_fall || !read_rst_next) begin
      read_ack_fresh <= 1'b0;
    end else if (read_edge) begin
      read_ack_fresh <= read_peer_reset;
    end
    if (read_fall || !write_rst_next) begin
      write_ack_fresh <= 1'b0;
    end else if (write_edge) begin
      write_ack_fresh <= write_peer_reset;
    end

    write_answered <= write_rst_next && write_answered_now;
    read_answered  <= read_rst_next && read_answered_now;

    if (!write_rst_next) begin
      write_echo_before <= 1'b0;
      write_may_release <= 1'b0;
    end else if (write_edge) begin
      write_echo_before <= probe_write_echo;
      write_may_release <= write_may_release || (write_answered_now && probe_write_echo && write_echo_before);
    end
    if (!read_rst_next) begin
      read_echo_before <= 1'b0;
      read_may_release <= 1'b0;
    end else if (read_edge) begin
      read_echo_before <= probe_read_echo;
      read_may_release <= read_may_release || (read_answered_now && probe_read_echo && read_echo_before);
    end

    read_released_since  <= !write_fall && (read_released_since || probe_read_released);
    write_released_since <= !read_fall && (write_released_since || probe_write_released);
  end

`ifdef CHECK_HANDSHAKE
  always @* begin
    assert (!probe_write_released || write_may_release);
    assert (!probe_read_released || read_may_release);
    assert (!write_ready || (probe_write_released && !write_peer_reset));
    assert (!read_valid || (probe_read_released && !read_peer_reset));
    assert (write_peer_reset || read_released_since);
    assert (read_peer_reset || write_released_since);
  end
`endif

  // -------------------------------------------------------------------------
  // Covers
  // -------------------------------------------------------------------------
`ifdef COVER_WRAP
  // a full pointer wrap after both resets, with the marked word out after it
  logic [COUNT-1:0] pops_total = '0;

  always @($global_clock) begin
    if (!write_rst_n || !read_rst_n) begin
      pops_total <= '0;
    end else if (take) begin
      pops_total <= pops_total + 1'b1;
    end
  end

  always @* begin
    cover (mark_taken && mark_index == 2 * DEPTH && pops_total == 2 * DEPTH + 1);
  end
`endif

  // -------------------------------------------------------------------------
  // Equivalence with a changed queue
  // -------------------------------------------------------------------------
`ifdef MITER
  // The changed copy shares every input, and the proof script ties each of
  // its synchronizer draws to the draw of the same chain in the original,
  // so both copies see the same skew. Data is compared only while valid.
  logic       changed_write_ready;
  logic       changed_write_peer_reset;
  logic       changed_read_valid;
  logic [0:0] changed_read_data;
  logic       changed_read_peer_reset;

  cdc_fifo_changed changed (
    .write_clk        (write_clk),
    .write_rst_n      (write_rst_n),
    .push             (push),
    .write_data       (write_data),
    .write_ready      (changed_write_ready),
    .write_peer_reset (changed_write_peer_reset),
    .read_clk         (read_clk),
    .read_rst_n       (read_rst_n),
    .read_valid       (changed_read_valid),
    .read_data        (changed_read_data),
    .pop              (pop),
    .read_peer_reset  (changed_read_peer_reset),
    .test_enable      (1'b0)
  );

  always @* begin
    assert (changed_write_ready == write_ready);
    assert (changed_write_peer_reset == write_peer_reset);
    assert (changed_read_peer_reset == read_peer_reset);
    assert (changed_read_valid == read_valid);
    if (read_valid) begin
      assert (changed_read_data == read_data);
    end
  end
`endif

endmodule
