// ===========================================================================
// core_regs_tb.sv : unit bench of the register block counters
// ===========================================================================

`timescale 1ns / 1ps

module core_regs_tb;

  import ref_model::*;

  // =========================================================================
  // Clock, reset and design
  // =========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [6:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_bad_addr;
  logic        master_write;
  logic        group_write;
  logic [3:0]  table_index;
  logic [20:0] table_wdata;
  logic [3:0]  read_master = '0;
  logic [20:0] read_group  = '0;
  logic [31:0] scrub_interval;
  logic        scrub_restart;
  logic [1:0]  corrected_words = '0;
  logic [1:0]  failed_words    = '0;
  logic        upset           = 1'b0;

  always #3.571 clk = ~clk;

  core_regs dut (.*);

  localparam logic [6:0] REGISTER_SCRUB = 7'h02;

  // =========================================================================
  // Reference counters and checks
  // =========================================================================

  error_counters model = new();
  logic [31:0]   expected_read;
  int            reads_checked = 0;
  bit            failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0t ERROR %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // The edge that takes an access is the first one at which the request is
  // seen without its acknowledge.
  always @(posedge clk) begin
    int  ecc_access;
    int  upset_access;
    bit  taken;
    if (rst_n) begin
      taken        = reg_req && !reg_ack;
      ecc_access   = COUNTER_KEEP;
      upset_access = COUNTER_KEEP;
      if (taken && reg_addr == REGISTER_ECC_COUNT) ecc_access = reg_write ? COUNTER_WRITE : COUNTER_READ;
      if (taken && reg_addr == REGISTER_UPSET_COUNT) upset_access = reg_write ? COUNTER_WRITE : COUNTER_READ;
      if (taken && !reg_write) begin
        case (reg_addr)
          REGISTER_ECC_COUNT:   expected_read = model.ecc_value();
          REGISTER_UPSET_COUNT: expected_read = model.upset_value();
          REGISTER_SCRUB:       expected_read = scrub_interval;
          default:              expected_read = 'x;
        endcase
      end
      model.ecc_edge(ecc_access, int'(corrected_words), int'(failed_words));
      model.upset_edge(upset_access, int'(upset));
    end
  end

  // =========================================================================
  // Register port and events
  // =========================================================================

  // The request rises at a falling edge and is taken at the next rising one
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    if (!reg_ack) fail($sformatf("%s of %02h not acknowledged one cycle after its request",
                                 write ? "write" : "read", address));
    rdata   = reg_rdata;
    reg_req = 1'b0;
    if (!write && rdata !== expected_read)
      fail($sformatf("read of %02h gave %08h, expected %08h", address, rdata, expected_read));
    if (!write) reads_checked++;
  endtask

  task automatic quiet(int cycles);
    corrected_words = '0;
    failed_words    = '0;
    upset           = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read(logic [6:0] address, output logic [31:0] rdata);
    @(negedge clk);
    access(1'b0, address, 32'd0, rdata);
  endtask

  task automatic write(logic [6:0] address, logic [31:0] data);
    logic [31:0] unused;
    @(negedge clk);
    access(1'b1, address, data, unused);
  endtask

  // Events for 'cycles' edges at the given rate per edge
  task automatic raise(int cycles, int corrected, int failed, int upsets);
    repeat (cycles) begin
      corrected_words = 2'(corrected);
      failed_words    = 2'(failed);
      upset           = 1'(upsets);
      @(negedge clk);
    end
    quiet(1);
  endtask

  typedef struct {
    int corrected[5];
    int failed[5];
    int upsets[5];
  } window_t;

  // Events at the edges two before to two after the one that takes the
  // access, index 2 being that edge
  task automatic access_in_window(bit write, logic [6:0] address, logic [31:0] data, window_t events,
                                  output logic [31:0] rdata);
    @(negedge clk);
    for (int k = 0; k < 5; k++) begin
      corrected_words = 2'(events.corrected[k]);
      failed_words    = 2'(events.failed[k]);
      upset           = 1'(events.upsets[k]);
      if (k == 2) access(write, address, data, rdata);
      else @(negedge clk);
    end
    quiet(2);
  endtask

  function automatic window_t single_event(int offset, int corrected, int failed, int upsets);
    window_t events;
    for (int k = 0; k < 5; k++) begin
      events.corrected[k] = (k == offset + 2) ? corrected : 0;
      events.failed[k]    = (k == offset + 2) ? failed : 0;
      events.upsets[k]    = (k == offset + 2) ? upsets : 0;
    end
    return events;
  endfunction

  function automatic window_t random_events();
    window_t events;
    for (int k = 0; k < 5; k++) begin
      events.corrected[k] = $urandom_range(3, 0);
      events.failed[k]    = $urandom_range(3, 0);
      events.upsets[k]    = $urandom_range(1, 0);
    end
    return events;
  endfunction

  function automatic int window_sum(int counts[5], int first, int last);
    int sum;
    sum = 0;
    for (int k = first; k <= last; k++) sum += counts[k];
    return sum;
  endfunction

  // =========================================================================
  // Scenarios
  // =========================================================================

  // Both counters are written to zero, then raised to their start values
  task automatic prepare(logic [15:0] ecc_start, logic [15:0] upset_start);
    logic [31:0] data;
    write(REGISTER_ECC_COUNT, 32'hffff_ffff);
    write(REGISTER_UPSET_COUNT, 32'hffff_ffff);
    read(REGISTER_ECC_COUNT, data);
    read(REGISTER_UPSET_COUNT, data);
    if (data != 0) fail($sformatf("UPSET_COUNT %08h after a write", data));
    raise(int'(ecc_start) / 3, 3, 3, 0);
    raise(int'(ecc_start) % 3, 1, 1, 0);
    raise(int'(upset_start), 0, 0, 1);
    if (model.ecc_value() != {ecc_start, ecc_start} || model.upsets != upset_start)
      fail("bench: start values not reached");
  endtask

  // One field after a read with events around it: the value before the
  // edge is returned, the events of the edge and after are left
  function automatic void check_field(string what, string field, logic [15:0] start, int counts[5],
                                      logic [15:0] first, logic [15:0] left);
    int earlier;
    int later;
    earlier = window_sum(counts, 0, 1);
    later   = window_sum(counts, 2, 4);
    if (first != error_counters::add(start, earlier) || left != 16'(later))
      fail($sformatf("%s: %s from %0d with %0d events before the edge and %0d at or after it, read %0d and left %0d",
                     what, field, start, earlier, later, first, left));
    if (int'(start) + earlier + later < 'hffff && int'(first) + int'(left) != int'(start) + earlier + later)
      fail($sformatf("%s: %s read %0d plus left %0d is not the %0d counted", what, field, first, left,
                     int'(start) + earlier + later));
  endfunction

  // A read of one counter with events around it; the other counter keeps
  // every event
  task automatic read_in_window(logic [6:0] address, logic [15:0] start, window_t events, string what);
    logic [31:0] first;
    logic [31:0] left_ecc;
    logic [31:0] left_upsets;
    if (address == REGISTER_ECC_COUNT) prepare(start, 16'd7);
    else prepare(16'd7, start);
    access_in_window(1'b0, address, 32'd0, events, first);
    read(REGISTER_ECC_COUNT, left_ecc);
    read(REGISTER_UPSET_COUNT, left_upsets);
    if (address == REGISTER_ECC_COUNT) begin
      check_field(what, "corrected", start, events.corrected, first[15:0], left_ecc[15:0]);
      check_field(what, "uncorrectable", start, events.failed, first[31:16], left_ecc[31:16]);
      if (left_upsets != 32'(7 + window_sum(events.upsets, 0, 4)))
        fail($sformatf("%s: UPSET_COUNT %0d after a read of ECC_COUNT, expected %0d", what, left_upsets,
                       7 + window_sum(events.upsets, 0, 4)));
    end else begin
      check_field(what, "upsets", start, events.upsets, first[15:0], left_upsets[15:0]);
      if (first[31:16] != 0 || left_upsets[31:16] != 0)
        fail($sformatf("%s: UPSET_COUNT bits 31:16 set (%08h, %08h)", what, first, left_upsets));
      if (left_ecc != {16'(7 + window_sum(events.failed, 0, 4)), 16'(7 + window_sum(events.corrected, 0, 4))})
        fail($sformatf("%s: ECC_COUNT %08h after a read of UPSET_COUNT", what, left_ecc));
    end
  endtask

  // A write with events around it keeps only the events after its edge
  task automatic write_in_window(logic [6:0] address, window_t events, string what);
    logic [31:0] unused;
    logic [31:0] left;
    logic [31:0] expected;
    if (address == REGISTER_ECC_COUNT) prepare(16'd40, 16'd7);
    else prepare(16'd7, 16'd40);
    access_in_window(1'b1, address, 32'h1234_5678, events, unused);
    read(address, left);
    if (address == REGISTER_ECC_COUNT)
      expected = {16'(window_sum(events.failed, 3, 4)), 16'(window_sum(events.corrected, 3, 4))};
    else
      expected = 32'(window_sum(events.upsets, 3, 4));
    if (left != expected)
      fail($sformatf("%s: %08h left after the write, %08h came after its edge", what, left, expected));
  endtask

  // A read of another register leaves both counts
  task automatic other_read_in_window(window_t events);
    logic [31:0] unused;
    logic [31:0] left;
    prepare(16'd40, 16'd9);
    access_in_window(1'b0, REGISTER_SCRUB, 32'd0, events, unused);
    read(REGISTER_ECC_COUNT, left);
    if (left[15:0] != 16'(40 + window_sum(events.corrected, 0, 4)))
      fail($sformatf("read of SCRUB_INTERVAL: ECC_COUNT %08h afterwards", left));
    read(REGISTER_UPSET_COUNT, left);
    if (left != 32'(9 + window_sum(events.upsets, 0, 4)))
      fail($sformatf("read of SCRUB_INTERVAL: UPSET_COUNT %08h afterwards", left));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [6:0]  addresses[2];
    logic [15:0] starts[3];
    string       names[2];
    $timeformat(-9, 1, " ns", 0);
    addresses = '{REGISTER_ECC_COUNT, REGISTER_UPSET_COUNT};
    names     = '{"ECC_COUNT", "UPSET_COUNT"};
    starts    = '{16'd5, 16'hfffe, 16'hffff};
    #20;
    rst_n = 1'b1;
    quiet(3);

    foreach (addresses[a]) begin
      foreach (starts[s]) begin
        for (int offset = -2; offset <= 2; offset++) begin
          read_in_window(addresses[a], starts[s],
                         single_event(offset, (offset == 0) ? 2 : 1, (offset == 0) ? 3 : 1, 1),
                         $sformatf("read of %s from %04h, events %0d cycles from its edge", names[a],
                                   starts[s], offset));
        end
        for (int trial = 0; trial < 8; trial++) begin
          read_in_window(addresses[a], starts[s], random_events(),
                         $sformatf("read of %s from %04h, random events %0d", names[a], starts[s], trial));
        end
      end
      for (int offset = -2; offset <= 2; offset++)
        write_in_window(addresses[a], single_event(offset, 1, 1, 1),
                        $sformatf("write of %s, events %0d cycles from its edge", names[a], offset));
      write_in_window(addresses[a], single_event(0, 3, 3, 1), $sformatf("write of %s, events at its edge", names[a]));
    end

    for (int trial = 0; trial < 4; trial++) other_read_in_window(random_events());

    // saturation holds under further events
    prepare(16'hffff, 16'hffff);
    raise(20, 3, 3, 1);
    begin
      logic [31:0] data;
      read(REGISTER_ECC_COUNT, data);
      if (data != 32'hffff_ffff) fail($sformatf("ECC_COUNT %08h past saturation", data));
      read(REGISTER_UPSET_COUNT, data);
      if (data != 32'h0000_ffff) fail($sformatf("UPSET_COUNT %08h past saturation", data));
    end

    $display("core_regs_tb: %0d reads checked", reads_checked);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    fail("watchdog");
  end

endmodule
