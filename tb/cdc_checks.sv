// ===========================================================================
// cdc_checks.sv : Gray and data checks bound into every cdc_fifo
// ===========================================================================

package cdc_checks_pkg;

  int errors;

endpackage

module cdc_checks #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 5
) (
  input logic                 write_clk,
  input logic                 write_rst_n,
  input logic                 write_block,
  input logic                 accept,
  input logic [ADDR_BITS:0]   write_count,
  input logic [ADDR_BITS:0]   write_gray,
  input logic [WIDTH-1:0]     write_data,
  input logic [ADDR_BITS:0]   read_gray_seen,

  input logic                 read_clk,
  input logic                 read_rst_n,
  input logic                 read_block,
  input logic                 read_released,
  input logic                 load,
  input logic [ADDR_BITS:0]   read_count,
  input logic [ADDR_BITS:0]   read_gray,
  input logic [ADDR_BITS:0]   write_gray_seen,

  input logic [WIDTH-1:0]     words [1 << ADDR_BITS]
);

  localparam int DEPTH   = 1 << ADDR_BITS;
  localparam int HISTORY = 64;

  // --------------------------------------------------------------------------
  // Pointer histories
  // --------------------------------------------------------------------------
  // Every value a pointer takes is kept with the time it appeared, so the
  // far side can tell a value the pointer really held from a mix of bits.
  logic [ADDR_BITS:0] write_gray_values [HISTORY];
  realtime            write_gray_times  [HISTORY];
  int                 write_gray_last;
  logic [ADDR_BITS:0] read_gray_values  [HISTORY];
  realtime            read_gray_times   [HISTORY];
  int                 read_gray_last;

  initial begin
    write_gray_last         = 0;
    write_gray_values[0]    = '0;
    write_gray_times[0]     = 0.0;
    read_gray_last          = 0;
    read_gray_values[0]     = '0;
    read_gray_times[0]      = 0.0;
  end

  always @(write_gray) begin
    write_gray_last                    = (write_gray_last + 1) % HISTORY;
    write_gray_values[write_gray_last] = write_gray;
    write_gray_times[write_gray_last]  = $realtime;
  end

  always @(read_gray) begin
    read_gray_last                   = (read_gray_last + 1) % HISTORY;
    read_gray_values[read_gray_last] = read_gray;
    read_gray_times[read_gray_last]  = $realtime;
  end

  // The copy of a pointer is judged against the pointer as the far side's
  // chain sampled it. Each bit takes two or three edges, so before an edge
  // each bit of the copy is that bit of the pointer at the second or the
  // third edge back, drawn per bit. A value that no such draw gives is a
  // fault. Where the pointer moved twice between those two samples, or was
  // cleared, the draw can give a value the pointer never held, which the
  // crossings' maximum delay rules out in silicon but the model allows.
  function automatic logic [ADDR_BITS:0] value_at(bit from_write, realtime at, bit inclusive);
    int index;
    index = from_write ? write_gray_last : read_gray_last;
    for (int age = 0; age < HISTORY - 1; age++) begin
      if ((from_write ? write_gray_times[index] : read_gray_times[index]) < at
          || (inclusive && (from_write ? write_gray_times[index] : read_gray_times[index]) == at)) begin
        return from_write ? write_gray_values[index] : read_gray_values[index];
      end
      index = (index + HISTORY - 1) % HISTORY;
    end
    return 'x;
  endfunction

  function automatic bit sampled_copy(bit from_write, logic [ADDR_BITS:0] value, realtime second_back,
                                      realtime third_back, output logic [ADDR_BITS:0] at_second,
                                      output logic [ADDR_BITS:0] at_third);
    logic [ADDR_BITS:0] candidates [4];
    bit                 matched;
    candidates[0] = value_at(from_write, second_back, 1'b0);
    candidates[1] = value_at(from_write, second_back, 1'b1);
    candidates[2] = value_at(from_write, third_back, 1'b0);
    candidates[3] = value_at(from_write, third_back, 1'b1);
    at_second     = candidates[0];
    at_third      = candidates[2];
    for (int i = 0; i <= ADDR_BITS; i++) begin
      matched = 1'b0;
      foreach (candidates[j]) if (candidates[j][i] === value[i]) matched = 1'b1;
      if (!matched) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int changed_bits(logic [ADDR_BITS:0] earlier, logic [ADDR_BITS:0] later);
    return $countones(earlier ^ later);
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // Sampled before each edge, so a pair of samples spans the update made at
  // the earlier edge, under the block of the cycle before it.
  logic [ADDR_BITS:0] write_gray_before;
  logic               write_block_before;
  logic               write_reset_seen;
  realtime            write_edge_times [4];
  logic [ADDR_BITS:0] read_copy_second;
  logic [ADDR_BITS:0] read_copy_third;

  // Counted per place: words written, the count when the write side last
  // cleared its pointer, and the count when the read side last copied or
  // dropped the place. A word is unread while written is ahead of copied,
  // and protected while it is also ahead of discarded and was written while
  // the read side was released. A read-side reset drops every word, and the
  // write side may write a few more before it sees the reset.
  int unsigned        written   [DEPTH];
  bit                 guarded   [DEPTH];
  int unsigned        discarded [DEPTH];
  int unsigned        copied    [DEPTH];
  int unsigned        read_edges_since_write_reset;
  logic [WIDTH-1:0]   expected  [DEPTH];

  initial begin
    write_reset_seen             = 1'b1;
    read_edges_since_write_reset = 3;
    for (int i = 0; i < DEPTH; i++) begin
      written[i]   = 0;
      guarded[i]   = 1'b0;
      discarded[i] = 0;
      copied[i]    = 0;
    end
    for (int i = 0; i < 4; i++) write_edge_times[i] = 0.0;
  end

  function automatic bit protected_word(int place);
    return written[place] != copied[place] && written[place] != discarded[place] && guarded[place];
  endfunction

  always @(negedge write_rst_n) begin
    write_reset_seen             = 1'b1;
    read_edges_since_write_reset = 0;
    for (int i = 0; i < DEPTH; i++) discarded[i] = written[i];
  end

  always @(posedge write_clk) begin
    if (write_rst_n && !write_reset_seen && !write_block_before
        && changed_bits(write_gray_before, write_gray) > 1) begin
      cdc_checks_pkg::errors++;
      $error("%m: write_gray %b -> %b changed %0d bits in one write edge while neither side was held",
             write_gray_before, write_gray, changed_bits(write_gray_before, write_gray));
    end

    // the read pointer's copy, while this side uses it
    if (write_rst_n && !write_block
        && !sampled_copy(1'b0, read_gray_seen, write_edge_times[1], write_edge_times[2], read_copy_second, read_copy_third)) begin
      cdc_checks_pkg::errors++;
      $error("%m: read_gray_seen %b is not read_gray as sampled two or three write edges back (%b, %b; now %b)",
             read_gray_seen, read_copy_second, read_copy_third, read_gray);
    end

    // data stability
    if (write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (protected_word(i) && words[i] !== expected[i]) begin
          cdc_checks_pkg::errors++;
          $error("%m: word %0d changed from %h to %h before the read side copied it",
                 i, expected[i], words[i]);
          expected[i] = words[i];
        end
      end
      if (write_block) begin
        for (int i = 0; i < DEPTH; i++) discarded[i] = written[i];
      end else if (accept) begin
        if (protected_word(write_count[ADDR_BITS-1:0])) begin
          cdc_checks_pkg::errors++;
          $error("%m: word %0d written again before the read side copied it", write_count[ADDR_BITS-1:0]);
        end
        written[write_count[ADDR_BITS-1:0]]++;
        guarded[write_count[ADDR_BITS-1:0]]  = read_rst_n && read_released;
        expected[write_count[ADDR_BITS-1:0]] = write_data;
      end
    end

    write_gray_before  = write_gray;
    write_block_before = write_block || !write_rst_n;
    write_reset_seen   = !write_rst_n;
    for (int i = 3; i > 0; i--) write_edge_times[i] = write_edge_times[i-1];
    write_edge_times[0] = $realtime;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_BITS:0] read_gray_before;
  logic               read_block_before;
  logic               read_reset_seen;
  realtime            read_edge_times [4];
  logic [ADDR_BITS:0] write_copy_second;
  logic [ADDR_BITS:0] write_copy_third;
  logic               presented_check;
  int                 presented_place;

  initial begin
    read_reset_seen = 1'b1;
    presented_check = 1'b0;
    for (int i = 0; i < 4; i++) read_edge_times[i] = 0.0;
  end

  always @(negedge read_rst_n) begin
    read_reset_seen = 1'b1;
    for (int i = 0; i < DEPTH; i++) copied[i] = written[i];
  end

  always @(posedge read_clk) begin
    read_edges_since_write_reset++;
    if (read_rst_n && !read_reset_seen && !read_block_before
        && changed_bits(read_gray_before, read_gray) > 1) begin
      cdc_checks_pkg::errors++;
      $error("%m: read_gray %b -> %b changed %0d bits in one read edge while neither side was held",
             read_gray_before, read_gray, changed_bits(read_gray_before, read_gray));
    end

    // the write pointer's copy, while this side uses it
    if (read_rst_n && !read_block
        && !sampled_copy(1'b1, write_gray_seen, read_edge_times[1], read_edge_times[2], write_copy_second, write_copy_third)) begin
      cdc_checks_pkg::errors++;
      $error("%m: write_gray_seen %b is not write_gray as sampled two or three read edges back (%b, %b; now %b)",
             write_gray_seen, write_copy_second, write_copy_third, write_gray);
    end

    // A copy of a place that holds no unread word is harmless only when the
    // block drops it before it is presented.
    if (presented_check && read_rst_n && !read_block) begin
      cdc_checks_pkg::errors++;
      $error("%m: read side presents word %0d, which holds no unread word", presented_place);
    end
    presented_check = 1'b0;

    // A held read side starts again at place 0, so words that the write
    // side has discarded can no longer be copied once the write-side reset
    // has crossed. Until then a read side that was already held can still
    // see the write side's released flag of before the reset, and copy a
    // word written just before it, as section 8.1 of the specification
    // allows. The flag's fall has crossed by the third read edge after the
    // reset. Words written since then stay, because the write side may run
    // before it sees this side held.
    if (!read_rst_n || read_block) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (copied[i] != written[i] && discarded[i] == written[i] && read_edges_since_write_reset >= 3)
          copied[i] = written[i];
      end
    end else if (load) begin
      if (written[read_count[ADDR_BITS-1:0]] == copied[read_count[ADDR_BITS-1:0]]) begin
        presented_check = 1'b1;
        presented_place = read_count[ADDR_BITS-1:0];
      end else if (words[read_count[ADDR_BITS-1:0]] !== expected[read_count[ADDR_BITS-1:0]]) begin
        cdc_checks_pkg::errors++;
        $error("%m: read side copied word %0d as %h, written as %h", read_count[ADDR_BITS-1:0],
               words[read_count[ADDR_BITS-1:0]], expected[read_count[ADDR_BITS-1:0]]);
      end
      copied[read_count[ADDR_BITS-1:0]] = written[read_count[ADDR_BITS-1:0]];
    end

    read_gray_before  = read_gray;
    read_block_before = read_block || !read_rst_n;
    read_reset_seen   = !read_rst_n;
    for (int i = 3; i > 0; i--) read_edge_times[i] = read_edge_times[i-1];
    read_edge_times[0] = $realtime;
  end

endmodule

bind cdc_fifo cdc_checks #(
  .WIDTH     (WIDTH),
  .ADDR_BITS (ADDR_BITS)
) u_cdc_checks (
  .write_clk       (write_clk),
  .write_rst_n     (write_rst_n),
  .write_block     (write_block),
  .accept          (accept),
  .write_count     (write_count),
  .write_gray      (write_gray),
  .write_data      (write_data),
  .read_gray_seen  (read_gray_seen),
  .read_clk        (read_clk),
  .read_rst_n      (read_rst_n),
  .read_block      (read_block),
  .read_released   (read_released),
  .load            (load),
  .read_count      (read_count),
  .read_gray       (read_gray),
  .write_gray_seen (write_gray_seen),
  .words           (words)
);
