// ===========================================================================
// cdc_fifo_tb.sv : clock-crossing queue under resets and free clocks
// ===========================================================================

module cdc_fifo_lane #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 5,
  parameter int LANE      = 0
) (
  output bit finished,
  output int failures
);

  localparam int SEQUENCE_BITS = 24;

  // Both sides release within this many periods of the slower clock after
  // the later reset ends. An acknowledge takes one edge and crosses in up
  // to three, its echo is qualified in two more, and the released flag
  // crosses back in up to three, about ten periods with the release edge.
  localparam int RELEASE_BOUND = 14;

  // Each reset pin is held low for at least 10 link periods, and the link
  // clock is the slower one in the chip, so a reset of either side lasts
  // at least 10 periods of the slower clock before its synchronizer
  // releases it on an own edge. +short_resets drops the minimum and gives
  // resets of a fraction of a period up to 40 periods, as a demonstration
  // of why the minimum exists.
  localparam int RESET_MINIMUM = 10;
  localparam int SWEEP_STEPS   = 48;
  localparam int SWEEP_SPAN    = RESET_MINIMUM + 14;

  logic             write_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             push = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_ready;
  logic             write_peer_reset;
  logic             read_clk = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             pop = 1'b0;
  logic             read_peer_reset;

  cdc_fifo #(
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_dut (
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

  // --------------------------------------------------------------------------
  // Random draws
  // --------------------------------------------------------------------------
  int unsigned state;

  function automatic int unsigned next_draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(next_draw() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [WIDTH-1:0] pattern(int unsigned sequence_number);
    logic [WIDTH-1:0] value;
    int unsigned      mix;
    mix = sequence_number * 32'h9e3779b1 ^ 32'(LANE);
    for (int i = 0; i < WIDTH; i++) begin
      value[i] = mix[i % 32] ^ mix[(i / 32) % 32];
    end
    value[SEQUENCE_BITS-1:0] = sequence_number[SEQUENCE_BITS-1:0];
    return value;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR lane %0d (WIDTH %0d ADDR_BITS %0d) at %0t: %s", LANE, WIDTH, ADDR_BITS, $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  realtime write_period;
  realtime read_period;
  realtime slow_period;
  realtime write_phase;
  realtime read_phase;
  int      seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 32'h1234_5678 ^ (32'(seed) * 32'h85eb_ca6b) ^ (32'(LANE) * 32'hc2b2_ae35);
    if (state == 0) state = 1;
    void'(next_draw());
    write_period = real'(draw_range(3000, 16000)) / 1000.0;
    read_period  = real'(draw_range(3000, 16000)) / 1000.0;
    slow_period  = (write_period > read_period) ? write_period : read_period;
    $display("lane %0d WIDTH %0d ADDR_BITS %0d: write period %.3f ns, read period %.3f ns",
             LANE, WIDTH, ADDR_BITS, write_period, read_period);
    write_phase = real'(draw_range(0, 10000)) / 1000.0;
    read_phase  = real'(draw_range(0, 10000)) / 1000.0 + 0.0001;
    fork
      begin
        #(write_phase);
        forever #(write_period / 2.0) write_clk = !write_clk;
      end
      begin
        #(read_phase);
        forever #(read_period / 2.0) read_clk = !read_clk;
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  int          push_percent = 50;
  int          pop_percent  = 50;
  bit          draining;
  int unsigned next_sequence;
  realtime     push_times [$];

  always @(posedge write_clk) begin
    if (write_rst_n && push && write_ready) begin
      push_times.push_back($realtime);
      next_sequence++;
    end
    push       <= !draining && (draw_range(1, 100) <= push_percent);
    write_data <= pattern(next_sequence);
  end

  // Where the read clock is the faster, loads are kept one write period
  // apart. The skew model delays a bit by a whole read period, so two moves
  // of the read pointer within one write period can reach the write side as
  // a mix ahead of the true pointer, and a full queue then takes one word
  // too many. The crossings' maximum delay rules this out in silicon.
  // +free_pops lifts the limit.
  realtime last_load = -1000.0;
  bit      free_pops;

  initial free_pops = $test$plusargs("free_pops");

  always @(posedge read_clk) begin
    if (read_rst_n && u_dut.load && !u_dut.read_block) last_load = $realtime;
    pop <= (draining || (draw_range(1, 100) <= pop_percent))
           && (free_pops || read_period >= write_period || $realtime + read_period - last_load >= write_period + 0.01);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Assertion is asynchronous. Release follows an edge of the side's own
  // clock, as the chip's reset synchronizers give it.
  realtime write_reset_times [$];
  realtime read_reset_times  [$];
  realtime write_reset_ends;
  realtime read_reset_ends;

  task automatic reset_write(realtime length);
    write_rst_n = 1'b0;
    write_reset_times.push_back($realtime);
    #(length);
    @(posedge write_clk);
    #0.05;
    write_rst_n = 1'b1;
    write_reset_ends = $realtime;
  endtask

  task automatic reset_read(realtime length);
    read_rst_n = 1'b0;
    read_reset_times.push_back($realtime);
    #(length);
    @(posedge read_clk);
    #0.05;
    read_rst_n = 1'b1;
    read_reset_ends = $realtime;
  endtask

  bit short_resets;

  initial short_resets = $test$plusargs("short_resets");

  // short is just over the minimum, long is 3 to 8 times it
  function automatic realtime reset_length(bit long_reset);
    if (short_resets) begin
      if (long_reset) return real'(draw_range(5, 40)) * slow_period;
      return real'(draw_range(1, 1500)) / 1000.0 * slow_period;
    end
    if (long_reset) return real'(draw_range(3 * RESET_MINIMUM, 8 * RESET_MINIMUM)) * slow_period;
    return (real'(RESET_MINIMUM) + real'(draw_range(0, 1500)) / 1000.0) * slow_period;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  int unsigned last_read;
  bit          read_any;
  int unsigned words_read;
  int unsigned words_lost;
  int unsigned late_reads;

  // A word may be lost to a reset that starts after it is written. The
  // write side goes on writing for up to three of its edges after the read
  // side's reset starts, and those words are lost too.
  function automatic bit lost_to_reset(int unsigned sequence_number, realtime now);
    realtime pushed;
    pushed = push_times[sequence_number];
    foreach (write_reset_times[i]) begin
      if (write_reset_times[i] > pushed && write_reset_times[i] <= now) return 1'b1;
    end
    foreach (read_reset_times[i]) begin
      if (read_reset_times[i] + 3.0 * write_period + 0.01 > pushed && read_reset_times[i] <= now) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge read_clk) begin
    if (read_rst_n && read_valid && pop) begin
      int unsigned sequence_number;
      realtime     pushed;
      sequence_number = read_data[SEQUENCE_BITS-1:0];
      if (sequence_number >= push_times.size()) begin
        fail($sformatf("read word %h, which was never written", read_data));
      end else if (read_data !== pattern(sequence_number)) begin
        fail($sformatf("word %0d read as %h, written as %h", sequence_number, read_data, pattern(sequence_number)));
      end else if (read_any && sequence_number <= last_read) begin
        fail($sformatf("word %0d read after word %0d: doubled or out of order", sequence_number, last_read));
      end else begin
        pushed = push_times[sequence_number];

        // words skipped over
        if ((read_any && sequence_number > last_read + 1) || (!read_any && sequence_number > 0)) begin
          if (!lost_to_reset(sequence_number - 1, $realtime)) begin
            fail($sformatf("word %0d lost without a reset before word %0d was read", sequence_number - 1,
                           sequence_number));
          end
          words_lost += sequence_number - (read_any ? last_read + 1 : 0);
        end

        // A word from before a read-side reset is never read after it.
        // From before a write-side reset, it is read at the latest on the
        // third read edge, while the cleared flag crosses.
        foreach (read_reset_times[i]) begin
          if (read_reset_times[i] > pushed) begin
            fail($sformatf("word %0d, written before the read-side reset at %0t, read after it",
                           sequence_number, read_reset_times[i]));
          end
        end
        foreach (write_reset_times[i]) begin
          if (write_reset_times[i] > pushed) begin
            if ($realtime > write_reset_times[i] + 3.0 * read_period + 0.01) begin
              fail($sformatf("word %0d, written before the write-side reset at %0t, read %.3f ns after it",
                             sequence_number, write_reset_times[i], $realtime - write_reset_times[i]));
            end else begin
              late_reads++;
            end
          end
        end
        last_read = sequence_number;
        read_any  = 1'b1;
        words_read++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer moves while the other side is held
  // --------------------------------------------------------------------------
  // A side may still move its pointer on the first three of its own edges
  // after the other side is held, while the held flag crosses.
  // A reset that starts in the same time step as an edge counts from the
  // next edge.
  logic [3:0] read_held_seen;
  logic [3:0] write_held_seen;
  realtime    write_hold_start;
  realtime    read_hold_start;

  always @(negedge write_rst_n) write_hold_start = $realtime;
  always @(negedge read_rst_n)  read_hold_start  = $realtime;
  logic [ADDR_BITS:0] write_gray_before;
  logic [ADDR_BITS:0] read_gray_before;

  always @(posedge write_clk) begin
    if (write_rst_n && u_dut.write_gray != write_gray_before && u_dut.write_gray != '0 && read_held_seen == 4'hf) begin
      fail("write pointer moved while the read side was held");
    end
    read_held_seen    = {read_held_seen[2:0], (!read_rst_n || !u_dut.read_released) && read_hold_start < $realtime};
    write_gray_before = u_dut.write_gray;
  end

  always @(posedge read_clk) begin
    if (read_rst_n && u_dut.read_gray != read_gray_before && u_dut.read_gray != '0 && write_held_seen == 4'hf) begin
      fail("read pointer moved while the write side was held");
    end
    write_held_seen  = {write_held_seen[2:0], (!write_rst_n || !u_dut.write_released) && write_hold_start < $realtime};
    read_gray_before = u_dut.read_gray;
  end

  // --------------------------------------------------------------------------
  // Episodes
  // --------------------------------------------------------------------------
  int      episodes;
  bit      rereset;
  realtime release_worst;

  task automatic wait_release(realtime limit, output bit released);
    realtime start;
    start    = $realtime;
    released = 1'b0;
    while ($realtime - start < limit) begin
      #(0.1);
      if (write_rst_n && read_rst_n && !u_dut.write_block && !u_dut.read_block) begin
        released = 1'b1;
        break;
      end
    end
    if ($realtime - start > release_worst) release_worst = $realtime - start;
  endtask

  task automatic traffic(int cycles);
    case (draw_range(0, 4))
      0: begin push_percent = 100; pop_percent = 100; end
      1: begin push_percent = 90;  pop_percent = 20;  end
      2: begin push_percent = 20;  pop_percent = 90;  end
      3: begin push_percent = 100; pop_percent = 5;   end
      default: begin push_percent = draw_range(0, 100); pop_percent = draw_range(0, 100); end
    endcase
    #(real'(cycles) * slow_period);
  endtask

  initial begin
    bit      released;
    int      kind;
    realtime first_length;
    realtime second_length;
    realtime gap;

    if (!$value$plusargs("episodes=%d", episodes)) episodes = 200;
    rereset = $test$plusargs("rereset");
    release_worst = 0.0;
    if (short_resets) begin
      #(3.0 * 16.0);
      write_rst_n = 1'b1;
      read_rst_n  = 1'b1;
    end else begin
      #(10.0 + real'(RESET_MINIMUM) * slow_period);
      fork
        begin @(posedge write_clk); #0.05; write_rst_n = 1'b1; end
        begin @(posedge read_clk);  #0.05; read_rst_n  = 1'b1; end
      join
    end
    wait_release(real'(RELEASE_BOUND) * slow_period + 20.0, released);
    if (!released) fail("queue not released after the first reset");

    // The second side's reset is stepped across the first side's reset and
    // handshake, in both orders. Both resets are of the minimum length, so
    // the second one starts inside the first, at its end, or during the
    // handshake that follows.
    for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
      if (short_resets) begin
        traffic(draw_range(10, 40));
        gap           = real'(step % SWEEP_STEPS) * slow_period / 4.0;
        first_length  = 0.5 * ((step < SWEEP_STEPS) ? write_period : read_period);
        second_length = 0.5 * ((step < SWEEP_STEPS) ? read_period : write_period);
      end else begin
        traffic(draw_range(5, 20));
        gap           = real'(step % SWEEP_STEPS) * real'(SWEEP_SPAN) * slow_period / real'(SWEEP_STEPS);
        first_length  = real'(RESET_MINIMUM) * slow_period;
        second_length = real'(RESET_MINIMUM) * slow_period;
      end
      if (step < SWEEP_STEPS) begin
        fork
          reset_write(first_length);
          begin #(gap); reset_read(second_length); end
        join
      end else begin
        fork
          reset_read(first_length);
          begin #(gap); reset_write(second_length); end
        join
      end
      wait_release(real'(RELEASE_BOUND) * slow_period, released);
      if (!released) begin
        fail($sformatf("queue not released within %0d periods of the slower clock (write_block %b, read_block %b)",
                       RELEASE_BOUND, u_dut.write_block, u_dut.read_block));
      end
    end

    for (int episode = 0; episode < episodes; episode++) begin
      traffic(draw_range(5, 120));

      // Both sides are often busy here, and the reset starts at any phase.
      #(real'(draw_range(0, 20000)) / 1000.0);
      kind          = draw_range(0, rereset ? 5 : 4);
      first_length  = reset_length(draw_range(0, 1));
      second_length = reset_length(draw_range(0, 1));
      gap           = real'(draw_range(0, 3000)) / 1000.0 * slow_period;
      if (draw_range(0, 3) == 0) gap = gap + real'(draw_range(2, 12)) * slow_period;

      // The second reset starts inside the first, at its end, during its
      // handshake or after it.
      if (!short_resets) gap = real'(draw_range(0, 1000)) / 1000.0 * (first_length + 16.0 * slow_period);
      case (kind)
        0: reset_write(first_length);
        1: reset_read(first_length);
        2: fork
             reset_write(first_length);
             begin #(gap); reset_read(second_length); end
           join
        3: fork
             reset_read(first_length);
             begin #(gap); reset_write(second_length); end
           join
        4: fork
             reset_write(first_length);
             reset_read(first_length);
           join
        default: begin
          // a second reset of the same side during its handshake, or soon
          // after it, with +rereset
          if (draw_range(0, 1) == 0) begin
            reset_write(first_length);
            #(real'(draw_range(0, 6000)) / 1000.0 * slow_period);
            reset_write(second_length);
          end else begin
            reset_read(first_length);
            #(real'(draw_range(0, 6000)) / 1000.0 * slow_period);
            reset_read(second_length);
          end
        end
      endcase
      wait_release(real'(RELEASE_BOUND) * slow_period, released);
      if (!released) begin
        fail($sformatf("queue not released within %0d periods of the slower clock (write_block %b, read_block %b)",
                       RELEASE_BOUND, u_dut.write_block, u_dut.read_block));
      end
    end

    // drain
    draining = 1'b1;
    #(real'(2 * (1 << ADDR_BITS) + 20) * slow_period);
    for (int unsigned i = read_any ? last_read + 1 : 0; i < push_times.size(); i++) begin
      if (!lost_to_reset(i, $realtime)) begin
        fail($sformatf("word %0d of %0d never read, and no reset after it was written", i, push_times.size()));
        break;
      end
      words_lost++;
    end
    $display("lane %0d WIDTH %0d ADDR_BITS %0d: %0d episodes, %0d words written, %0d read, %0d lost to resets, %0d read after a write-side reset, release within %.1f ns (%.1f slow periods)",
             LANE, WIDTH, ADDR_BITS, episodes, push_times.size(), words_read, words_lost, late_reads,
             release_worst, release_worst / slow_period);
    finished = 1'b1;
  end

endmodule

module cdc_fifo_tb;

  bit finished [5];
  int failures [5];

  // the five queues of the chip
  cdc_fifo_lane #(.WIDTH(32),  .ADDR_BITS(5), .LANE(0)) u_request  (.finished(finished[0]), .failures(failures[0]));
  cdc_fifo_lane #(.WIDTH(160), .ADDR_BITS(2), .LANE(1)) u_fill     (.finished(finished[1]), .failures(failures[1]));
  cdc_fifo_lane #(.WIDTH(48),  .ADDR_BITS(6), .LANE(2)) u_answer   (.finished(finished[2]), .failures(failures[2]));
  cdc_fifo_lane #(.WIDTH(40),  .ADDR_BITS(1), .LANE(3)) u_bridge_request (.finished(finished[3]), .failures(failures[3]));
  cdc_fifo_lane #(.WIDTH(33),  .ADDR_BITS(1), .LANE(4)) u_bridge_reply   (.finished(finished[4]), .failures(failures[4]));

  initial begin
    int total;
    wait (finished[0] && finished[1] && finished[2] && finished[3] && finished[4]);
    total = cdc_checks_pkg::errors;
    foreach (failures[i]) total += failures[i];
    $display("sync skew: %0d chain bits, %0d forced", sync_skew_pkg::chains, sync_skew_pkg::forced_chains);
    if (total == 0) begin
      $display("CDC BENCH PASS");
    end else begin
      $display("CDC BENCH FAIL: %0d errors (%0d from the bound checks)", total, cdc_checks_pkg::errors);
    end
    $finish;
  end

endmodule
