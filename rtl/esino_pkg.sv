// ===========================================================================
// esino_pkg.sv : core constants, types and code helpers
// ===========================================================================

package esino_pkg;

  // ===========================================================================
  // Sizes and reset values
  // ===========================================================================

  localparam int          CREDITS              = 32;
  localparam int          SLOTS                = 32;
  localparam int          REFETCH_LIMIT        = 2;
  // 2^21 cycles between scrub reads, a 26.8 s sweep (specification, scrub interval)
  localparam logic [31:0] SCRUB_INTERVAL_RESET = 32'h0020_0000;

  // ===========================================================================
  // Link messages
  // ===========================================================================

  localparam logic [1:0] TYPE_REQUEST = 2'b00;
  localparam logic [1:0] TYPE_FLUSH   = 2'b01;
  localparam logic [1:0] TYPE_ANSWER  = 2'b00;
  localparam logic [1:0] TYPE_FETCH   = 2'b01;
  localparam logic [1:0] TYPE_READY   = 2'b10;

  localparam logic [1:0] RESULT_GRANT = 2'b00;
  localparam logic [1:0] RESULT_DENY  = 2'b01;
  localparam logic [1:0] RESULT_FLUSH = 2'b10;

  localparam logic [2:0] REASON_NONE     = 3'd0;
  localparam logic [2:0] REASON_INVALID  = 3'd1;
  localparam logic [2:0] REASON_DISABLED = 3'd2;
  localparam logic [2:0] REASON_ERROR    = 3'd3;

  localparam logic [1:0] SCOPE_ALL   = 2'b00;
  localparam logic [1:0] SCOPE_GROUP = 2'b01;
  localparam logic [1:0] SCOPE_PAGE  = 2'b10;

  // ===========================================================================
  // Core states
  // ===========================================================================

  localparam logic [1:0] STATE_RESET   = 2'd0;
  localparam logic [1:0] STATE_INIT    = 2'd1;
  localparam logic [1:0] STATE_BIST    = 2'd2;
  localparam logic [1:0] STATE_RUNNING = 2'd3;

  // ===========================================================================
  // Array words
  // ===========================================================================

  // tag data: {page[19:15], group, valid}
  localparam int TAG_DATA  = 9;
  localparam int TAG_CODE  = 14;

  // IOTLB data: {write, read, physical page, page[19:8], group, valid}
  localparam int TLB_DATA  = 38;
  localparam int TLB_CODE  = 45;
  localparam int TLB_GROUP = 1;
  localparam int TLB_PAGE  = 4;
  localparam int TLB_PHYS  = 16;

  // memory words and PVC lines: two (72,64) codewords {w1, w0}
  localparam int WORD_DATA = 64;
  localparam int WORD_CODE = 72;
  localparam int LINE_CODE = 144;

  // miss key: {table, group, page[19:7], page[6:0] or zero}
  localparam int KEY_WIDTH = 24;

  // ===========================================================================
  // Slot operations
  // ===========================================================================

  localparam logic [1:0] OP_LOOKUP  = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_FLUSH   = 2'd2;
  localparam logic [1:0] OP_SCRUB   = 2'd3;

  localparam logic [1:0] SCRUB_DATA = 2'd0;
  localparam logic [1:0] SCRUB_TAG  = 2'd1;
  localparam logic [1:0] SCRUB_TLB  = 2'd2;

  // ===========================================================================
  // Miss engine records
  // ===========================================================================

  // miss decided in cycle 5: a new entry or a join
  typedef struct packed {
    logic        allocate;
    logic        attach;
    logic [3:0]  entry;
    logic        table_mode;
    logic [2:0]  group;
    logic [19:0] page;
    logic [31:0] address;
    logic [4:0]  tag;
    logic        write;
    logic        phase;
    logic        refill;
    logic [1:0]  refill_way;
  } miss_t;

  // filled line or translation waiting for an install slot
  typedef struct packed {
    logic        request;
    logic [3:0]  entry;
    logic        table_mode;
    logic [2:0]  group;
    logic [19:0] page;
    logic        refill;
    logic [1:0]  refill_way;
  } install_t;

  // ===========================================================================
  // Memory BIST bus
  // ===========================================================================

  typedef struct packed {
    logic       enable;
    logic       men;
    logic       wen;
    logic [7:0] addr;
    logic [1:0] pattern;
    logic       compare;
    logic [1:0] expect_value;
  } bist_bus_t;

  // ===========================================================================
  // Extended Hamming code helpers
  // ===========================================================================

  // Hamming check bits for a data width, without the overall parity
  function automatic int secded_checks(input int data_width);
    int checks;
    checks = 0;
    while ((1 << checks) < data_width + checks + 1) begin
      checks++;
    end
    return checks;
  endfunction

  function automatic int secded_width(input int data_width);
    return data_width + secded_checks(data_width) + 1;
  endfunction

  // position of data bit index among the positions that are not powers of two
  function automatic int secded_position(input int index);
    int position;
    int count;
    position = 2;
    count    = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by check bit
  function automatic logic [127:0] secded_mask(input int data_width, input int check);
    logic [127:0] mask;
    mask = '0;
    for (int j = 0; j < data_width; j++) begin
      mask[j] = ((secded_position(j) >> check) & 1) == 1;
    end
    return mask;
  endfunction

endpackage
