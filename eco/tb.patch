--- a/tb/core_regs_tb.sv
+++ b/tb/core_regs_tb.sv
@@ -0,0 +1,332 @@
+// ===========================================================================
+// core_regs_tb.sv : unit bench of the register block counters
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module core_regs_tb;
+
+  import ref_model::*;
+
+  // =========================================================================
+  // Clock, reset and design
+  // =========================================================================
+
+  logic        clk   = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        reg_req   = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [6:0]  reg_addr  = '0;
+  logic [31:0] reg_wdata = '0;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+  logic        reg_bad_addr;
+  logic        master_write;
+  logic        group_write;
+  logic [3:0]  table_index;
+  logic [20:0] table_wdata;
+  logic [3:0]  read_master = '0;
+  logic [20:0] read_group  = '0;
+  logic [31:0] scrub_interval;
+  logic        scrub_restart;
+  logic [1:0]  corrected_words = '0;
+  logic [1:0]  failed_words    = '0;
+  logic        upset           = 1'b0;
+
+  always #3.571 clk = ~clk;
+
+  core_regs dut (.*);
+
+  localparam logic [6:0] REGISTER_SCRUB = 7'h02;
+
+  // =========================================================================
+  // Reference counters and checks
+  // =========================================================================
+
+  error_counters model = new();
+  logic [31:0]   expected_read;
+  int            reads_checked = 0;
+  bit            failed = 1'b0;
+
+  function automatic void fail(string message);
+    if (failed) return;
+    failed = 1'b1;
+    $display("%0t ERROR %s", $time, message);
+    $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  // The edge that takes an access is the first one at which the request is
+  // seen without its acknowledge.
+  always @(posedge clk) begin
+    int  ecc_access;
+    int  upset_access;
+    bit  taken;
+    if (rst_n) begin
+      taken        = reg_req && !reg_ack;
+      ecc_access   = COUNTER_KEEP;
+      upset_access = COUNTER_KEEP;
+      if (taken && reg_addr == REGISTER_ECC_COUNT) ecc_access = reg_write ? COUNTER_WRITE : COUNTER_READ;
+      if (taken && reg_addr == REGISTER_UPSET_COUNT) upset_access = reg_write ? COUNTER_WRITE : COUNTER_READ;
+      if (taken && !reg_write) begin
+        case (reg_addr)
+          REGISTER_ECC_COUNT:   expected_read = model.ecc_value();
+          REGISTER_UPSET_COUNT: expected_read = model.upset_value();
+          REGISTER_SCRUB:       expected_read = scrub_interval;
+          default:              expected_read = 'x;
+        endcase
+      end
+      model.ecc_edge(ecc_access, int'(corrected_words), int'(failed_words));
+      model.upset_edge(upset_access, int'(upset));
+    end
+  end
+
+  // =========================================================================
+  // Register port and events
+  // =========================================================================
+
+  // The request rises at a falling edge and is taken at the next rising one
+  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
+                        output logic [31:0] rdata);
+    reg_req   = 1'b1;
+    reg_write = write;
+    reg_addr  = address;
+    reg_wdata = data;
+    @(negedge clk);
+    if (!reg_ack) fail($sformatf("%s of %02h not acknowledged one cycle after its request",
+                                 write ? "write" : "read", address));
+    rdata   = reg_rdata;
+    reg_req = 1'b0;
+    if (!write && rdata !== expected_read)
+      fail($sformatf("read of %02h gave %08h, expected %08h", address, rdata, expected_read));
+    if (!write) reads_checked++;
+  endtask
+
+  task automatic quiet(int cycles);
+    corrected_words = '0;
+    failed_words    = '0;
+    upset           = 1'b0;
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic read(logic [6:0] address, output logic [31:0] rdata);
+    @(negedge clk);
+    access(1'b0, address, 32'd0, rdata);
+  endtask
+
+  task automatic write(logic [6:0] address, logic [31:0] data);
+    logic [31:0] unused;
+    @(negedge clk);
+    access(1'b1, address, data, unused);
+  endtask
+
+  // Events for 'cycles' edges at the given rate per edge
+  task automatic raise(int cycles, int corrected, int failed, int upsets);
+    repeat (cycles) begin
+      corrected_words = 2'(corrected);
+      failed_words    = 2'(failed);
+      upset           = 1'(upsets);
+      @(negedge clk);
+    end
+    quiet(1);
+  endtask
+
+  typedef struct {
+    int corrected[5];
+    int failed[5];
+    int upsets[5];
+  } window_t;
+
+  // Events at the edges two before to two after the one that takes the
+  // access, index 2 being that edge
+  task automatic access_in_window(bit write, logic [6:0] address, logic [31:0] data, window_t events,
+                                  output logic [31:0] rdata);
+    @(negedge clk);
+    for (int k = 0; k < 5; k++) begin
+      corrected_words = 2'(events.corrected[k]);
+      failed_words    = 2'(events.failed[k]);
+      upset           = 1'(events.upsets[k]);
+      if (k == 2) access(write, address, data, rdata);
+      else @(negedge clk);
+    end
+    quiet(2);
+  endtask
+
+  function automatic window_t single_event(int offset, int corrected, int failed, int upsets);
+    window_t events;
+    for (int k = 0; k < 5; k++) begin
+      events.corrected[k] = (k == offset + 2) ? corrected : 0;
+      events.failed[k]    = (k == offset + 2) ? failed : 0;
+      events.upsets[k]    = (k == offset + 2) ? upsets : 0;
+    end
+    return events;
+  endfunction
+
+  function automatic window_t random_events();
+    window_t events;
+    for (int k = 0; k < 5; k++) begin
+      events.corrected[k] = $urandom_range(3, 0);
+      events.failed[k]    = $urandom_range(3, 0);
+      events.upsets[k]    = $urandom_range(1, 0);
+    end
+    return events;
+  endfunction
+
+  function automatic int window_sum(int counts[5], int first, int last);
+    int sum;
+    sum = 0;
+    for (int k = first; k <= last; k++) sum += counts[k];
+    return sum;
+  endfunction
+
+  // =========================================================================
+  // Scenarios
+  // =========================================================================
+
+  // Both counters are written to zero, then raised to their start values
+  task automatic prepare(logic [15:0] ecc_start, logic [15:0] upset_start);
+    logic [31:0] data;
+    write(REGISTER_ECC_COUNT, 32'hffff_ffff);
+    write(REGISTER_UPSET_COUNT, 32'hffff_ffff);
+    read(REGISTER_ECC_COUNT, data);
+    read(REGISTER_UPSET_COUNT, data);
+    if (data != 0) fail($sformatf("UPSET_COUNT %08h after a write", data));
+    raise(int'(ecc_start) / 3, 3, 3, 0);
+    raise(int'(ecc_start) % 3, 1, 1, 0);
+    raise(int'(upset_start), 0, 0, 1);
+    if (model.ecc_value() != {ecc_start, ecc_start} || model.upsets != upset_start)
+      fail("bench: start values not reached");
+  endtask
+
+  // One field after a read with events around it: the value before the
+  // edge is returned, the events of the edge and after are left
+  function automatic void check_field(string what, string field, logic [15:0] start, int counts[5],
+                                      logic [15:0] first, logic [15:0] left);
+    int earlier;
+    int later;
+    earlier = window_sum(counts, 0, 1);
+    later   = window_sum(counts, 2, 4);
+    if (first != error_counters::add(start, earlier) || left != 16'(later))
+      fail($sformatf("%s: %s from %0d with %0d events before the edge and %0d at or after it, read %0d and left %0d",
+                     what, field, start, earlier, later, first, left));
+    if (int'(start) + earlier + later < 'hffff && int'(first) + int'(left) != int'(start) + earlier + later)
+      fail($sformatf("%s: %s read %0d plus left %0d is not the %0d counted", what, field, first, left,
+                     int'(start) + earlier + later));
+  endfunction
+
+  // A read of one counter with events around it; the other counter keeps
+  // every event
+  task automatic read_in_window(logic [6:0] address, logic [15:0] start, window_t events, string what);
+    logic [31:0] first;
+    logic [31:0] left_ecc;
+    logic [31:0] left_upsets;
+    if (address == REGISTER_ECC_COUNT) prepare(start, 16'd7);
+    else prepare(16'd7, start);
+    access_in_window(1'b0, address, 32'd0, events, first);
+    read(REGISTER_ECC_COUNT, left_ecc);
+    read(REGISTER_UPSET_COUNT, left_upsets);
+    if (address == REGISTER_ECC_COUNT) begin
+      check_field(what, "corrected", start, events.corrected, first[15:0], left_ecc[15:0]);
+      check_field(what, "uncorrectable", start, events.failed, first[31:16], left_ecc[31:16]);
+      if (left_upsets != 32'(7 + window_sum(events.upsets, 0, 4)))
+        fail($sformatf("%s: UPSET_COUNT %0d after a read of ECC_COUNT, expected %0d", what, left_upsets,
+                       7 + window_sum(events.upsets, 0, 4)));
+    end else begin
+      check_field(what, "upsets", start, events.upsets, first[15:0], left_upsets[15:0]);
+      if (first[31:16] != 0 || left_upsets[31:16] != 0)
+        fail($sformatf("%s: UPSET_COUNT bits 31:16 set (%08h, %08h)", what, first, left_upsets));
+      if (left_ecc != {16'(7 + window_sum(events.failed, 0, 4)), 16'(7 + window_sum(events.corrected, 0, 4))})
+        fail($sformatf("%s: ECC_COUNT %08h after a read of UPSET_COUNT", what, left_ecc));
+    end
+  endtask
+
+  // A write with events around it keeps only the events after its edge
+  task automatic write_in_window(logic [6:0] address, window_t events, string what);
+    logic [31:0] unused;
+    logic [31:0] left;
+    logic [31:0] expected;
+    if (address == REGISTER_ECC_COUNT) prepare(16'd40, 16'd7);
+    else prepare(16'd7, 16'd40);
+    access_in_window(1'b1, address, 32'h1234_5678, events, unused);
+    read(address, left);
+    if (address == REGISTER_ECC_COUNT)
+      expected = {16'(window_sum(events.failed, 3, 4)), 16'(window_sum(events.corrected, 3, 4))};
+    else
+      expected = 32'(window_sum(events.upsets, 3, 4));
+    if (left != expected)
+      fail($sformatf("%s: %08h left after the write, %08h came after its edge", what, left, expected));
+  endtask
+
+  // A read of another register leaves both counts
+  task automatic other_read_in_window(window_t events);
+    logic [31:0] unused;
+    logic [31:0] left;
+    prepare(16'd40, 16'd9);
+    access_in_window(1'b0, REGISTER_SCRUB, 32'd0, events, unused);
+    read(REGISTER_ECC_COUNT, left);
+    if (left[15:0] != 16'(40 + window_sum(events.corrected, 0, 4)))
+      fail($sformatf("read of SCRUB_INTERVAL: ECC_COUNT %08h afterwards", left));
+    read(REGISTER_UPSET_COUNT, left);
+    if (left != 32'(9 + window_sum(events.upsets, 0, 4)))
+      fail($sformatf("read of SCRUB_INTERVAL: UPSET_COUNT %08h afterwards", left));
+  endtask
+
+  // =========================================================================
+  // Sequence
+  // =========================================================================
+
+  initial begin
+    logic [6:0]  addresses[2];
+    logic [15:0] starts[3];
+    string       names[2];
+    $timeformat(-9, 1, " ns", 0);
+    addresses = '{REGISTER_ECC_COUNT, REGISTER_UPSET_COUNT};
+    names     = '{"ECC_COUNT", "UPSET_COUNT"};
+    starts    = '{16'd5, 16'hfffe, 16'hffff};
+    #20;
+    rst_n = 1'b1;
+    quiet(3);
+
+    foreach (addresses[a]) begin
+      foreach (starts[s]) begin
+        for (int offset = -2; offset <= 2; offset++) begin
+          read_in_window(addresses[a], starts[s],
+                         single_event(offset, (offset == 0) ? 2 : 1, (offset == 0) ? 3 : 1, 1),
+                         $sformatf("read of %s from %04h, events %0d cycles from its edge", names[a],
+                                   starts[s], offset));
+        end
+        for (int trial = 0; trial < 8; trial++) begin
+          read_in_window(addresses[a], starts[s], random_events(),
+                         $sformatf("read of %s from %04h, random events %0d", names[a], starts[s], trial));
+        end
+      end
+      for (int offset = -2; offset <= 2; offset++)
+        write_in_window(addresses[a], single_event(offset, 1, 1, 1),
+                        $sformatf("write of %s, events %0d cycles from its edge", names[a], offset));
+      write_in_window(addresses[a], single_event(0, 3, 3, 1), $sformatf("write of %s, events at its edge", names[a]));
+    end
+
+    for (int trial = 0; trial < 4; trial++) other_read_in_window(random_events());
+
+    // saturation holds under further events
+    prepare(16'hffff, 16'hffff);
+    raise(20, 3, 3, 1);
+    begin
+      logic [31:0] data;
+      read(REGISTER_ECC_COUNT, data);
+      if (data != 32'hffff_ffff) fail($sformatf("ECC_COUNT %08h past saturation", data));
+      read(REGISTER_UPSET_COUNT, data);
+      if (data != 32'h0000_ffff) fail($sformatf("UPSET_COUNT %08h past saturation", data));
+    end
+
+    $display("core_regs_tb: %0d reads checked", reads_checked);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #50_000_000;
+    fail("watchdog");
+  end
+
+endmodule
--- a/tb/esino_tb.sv
+++ b/tb/esino_tb.sv
@@ -112,7 +112,11 @@
       "flush":      run_flush();
       "fill_ecc":   run_fill_ecc();
       "array_ecc":  run_array_ecc();
-      "spi":        run_spi();
+      "read_clear": run_read_clear();
+      "spi": begin
+        run_spi();
+        run_read_clear();
+      end
       "core_reset": run_core_reset();
       "link_reset": run_link_reset();
       "mbist":      run_mbist();
@@ -1290,6 +1294,8 @@
     if (tlb_way < 0 || !iotlb[tlb_way].word[tlb_set][0])
       ctrl.fail($sformatf("array_ecc: no valid IOTLB way in set %0d before the scrub test", tlb_set));
     if (ctrl.failed) return;
+
+    // the read clears what earlier tests left
     ctrl.spi_read(REGISTER_ECC, first_count, SPI_OK);
     foreach (sets[w]) fault_pkg::inject(pvc_s0[w], sets[w], 48'h11);
     fault_pkg::inject(iotlb[tlb_way], tlb_set, 48'h6);
@@ -1303,9 +1309,9 @@
       link_cycles(50);
     end
     ctrl.spi_read(REGISTER_ECC, last_count, SPI_OK);
-    if (last_count[31:16] < first_count[31:16] + 16'd3)
+    if (last_count[31:16] < 16'd3)
       ctrl.fail($sformatf("array_ecc: ECC_COUNT counted %0d uncorrectable words for 3 found by scrubbing",
-                          last_count[31:16] - first_count[31:16]));
+                          last_count[31:16]));
   endtask
 
   // =========================================================================
@@ -1318,12 +1324,13 @@
     logic [7:0]  status;
     logic [63:0] miso;
     int          id;
-    watchdog_us = 1500.0;
+    // The spi run goes on into read_clear.
+    watchdog_us = 3000.0;
     bring_up();
     link_cycles(20);
 
     // always readable
-    ctrl.spi_check(7'h00, 32'hffff_ffff, 32'h4553_4e01);
+    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
     ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
 
     // core registers
@@ -1352,7 +1359,7 @@
     // writes to ID and STATUS are ignored
     ctrl.spi_write(7'h00, 32'h0, SPI_OK);
     ctrl.spi_write(7'h01, 32'hffff_ffff, SPI_OK);
-    ctrl.spi_check(7'h00, 32'hffff_ffff, 32'h4553_4e01);
+    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
     ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
 
     // a frame cut short has no effect; one without its status byte does
@@ -1377,7 +1384,7 @@
     ctrl.auto_start = 1'b0;
     ctrl.assert_core_reset();
     #300;
-    ctrl.spi_check(7'h00, 32'hffff_ffff, 32'h4553_4e01);
+    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
     ctrl.spi_check(7'h01, 32'h0000_0003, 32'h0000_0000);
     ctrl.spi_read(7'h13, data, SPI_IN_RESET);
     ctrl.spi_read(REGISTER_SCRUB, data, SPI_IN_RESET);
@@ -1496,6 +1503,247 @@
   endtask
 
   // =========================================================================
+  // read_clear: error counters cleared by their reads
+  // =========================================================================
+
+  error_counters          counters = new();
+  fault_pkg::macro_record tlb_models[$];
+  longint                 injected_at;
+  int                     injected_ways[$];
+  int                     injected_sets[$];
+
+  // Single errors in 'singles' IOTLB words and double errors in 'doubles'
+  // more, one codeword each, starting at a random word
+  task automatic inject_tlb_errors(int singles, int doubles);
+    int first;
+    first = $urandom_range(1023, 0);
+    injected_ways.delete();
+    injected_sets.delete();
+    injected_at = $time;
+    for (int i = 0; i < singles + doubles; i++) begin
+      int word;
+      word = (first + i) % 1024;
+      injected_ways.push_back(word % 4);
+      injected_sets.push_back(word / 4);
+      fault_pkg::inject(tlb_models[word % 4], word / 4, (i < singles) ? 48'h20 : 48'h5000);
+    end
+    counters.ecc_edge(COUNTER_KEEP, singles, doubles);
+  endtask
+
+  // Every injected word has been rewritten by the scrubber
+  function automatic bit tlb_scrubbed();
+    foreach (injected_ways[i]) if (tlb_models[injected_ways[i]].written[injected_sets[i]] <= injected_at) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic wait_scrubbed(string what);
+    longint limit;
+    limit = $time + 100000;
+    while (!tlb_scrubbed()) begin
+      if ($time > limit) ctrl.fail($sformatf("read_clear: %s: injected IOTLB errors not scrubbed in 100 us", what));
+      if (ctrl.failed) return;
+      link_cycles(20);
+    end
+    link_cycles(20);
+  endtask
+
+  // A full read of ECC_COUNT against what was counted and not yet read
+  task automatic read_errors(string what, output logic [31:0] value);
+    string problem;
+    ctrl.spi_read(REGISTER_ECC, value, SPI_OK);
+    problem = counters.take_ecc(value);
+    if (problem != "") ctrl.fail($sformatf("read_clear: %s: %s", what, problem));
+  endtask
+
+  task automatic expect_left(string what);
+    logic [31:0] value;
+    logic [31:0] expected;
+    expected = counters.ecc_value();
+    ctrl.spi_read(REGISTER_ECC, value, SPI_OK);
+    if (value != expected)
+      ctrl.fail($sformatf("read_clear: %s: ECC_COUNT %08h, expected %08h", what, value, expected));
+    counters.ecc_edge(COUNTER_READ, 0, 0);
+  endtask
+
+  function automatic bit is_prefix(logic [31:0] data, logic [31:0] value);
+    for (int bits = 0; bits <= 32; bits++) begin
+      logic [31:0] mask;
+      mask = (bits == 0) ? 32'd0 : ~32'd0 << (32 - bits);
+      if (data == (value & mask)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A read frame of 03h whose last command bit rises 2 ns after a link
+  // clock edge, with a reset of one domain 'offset' ns after that bit
+  task automatic read_beside_reset(bit core, int offset, output logic [31:0] data, output logic [7:0] status);
+    logic [63:0] miso;
+    logic [63:0] rest;
+    ctrl.spi_select();
+    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT} >> 1), 7, miso);
+    ctrl.spi_mosi = REGISTER_ECC_COUNT[0];
+    @(posedge link_in_clk);
+    fork
+      begin
+        #(42.0 + real'(offset));
+        if (core) ctrl.assert_core_reset();
+        else ctrl.assert_link_reset();
+        #(RESET_NS);
+        if (core) ctrl.core_rst_n = 1'b1;
+        else ctrl.link_rst_n = 1'b1;
+      end
+      begin
+        #42.0;
+        ctrl.spi_sck = 1'b1;
+        #40.0;
+        ctrl.spi_sck = 1'b0;
+        #5.0;
+        ctrl.miso_early       = spi_miso;
+        ctrl.miso_early_valid = 1'b1;
+        ctrl.spi_shift(64'd0, 48, rest);
+      end
+    join
+    ctrl.spi_deselect();
+    if (rest[47:40] != 0) ctrl.fail($sformatf("read_clear: MISO %02h in the dummy byte", rest[47:40]));
+    data   = rest[39:8];
+    status = rest[7:0];
+    ctrl.wait_ready(20000.0);
+    link_cycles(20);
+  endtask
+
+  task automatic run_read_clear();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [63:0] miso;
+    logic [7:0]  status;
+    int          reads;
+    int          partial;
+    int          link_offsets[$];
+    int          core_offsets[$];
+    int          first_cleared;
+    string       text;
+    watchdog_us = 1500.0;
+    bring_up();
+    link_cycles(20);
+    foreach (iotlb_ways[i]) tlb_models.push_back(model(iotlb_ways[i]));
+    if (ctrl.failed) return;
+
+    ctrl.spi_check(REGISTER_UPSET_COUNT, 32'hffff_ffff, 32'd0);
+    ctrl.spi_write(REGISTER_ECC, 32'd0, SPI_OK);
+    ctrl.spi_write(REGISTER_SCRUB, 32'd0, SPI_OK);
+
+    // Reads back to back while the scrubber counts an error every second
+    // core cycle, each round starting 2.9 ns later against the core clock,
+    // so that counts land before, at and after the edges that clear
+    reads   = 0;
+    partial = 0;
+    for (int round = 0; round < 6; round++) begin
+      inject_tlb_errors(1000, 24);
+      #(2.9 * real'(round));
+      while (!tlb_scrubbed()) begin
+        read_errors($sformatf("round %0d, read %0d", round, reads), value);
+        reads++;
+        if (value != 0 && !tlb_scrubbed()) partial++;
+        if (ctrl.failed) return;
+      end
+      link_cycles(20);
+      expect_left($sformatf("round %0d, after the scrub", round));
+      expect_left($sformatf("round %0d, read after the last", round));
+    end
+    $display("read_clear: %0d reads during counting, %0d of them with part of the count", reads, partial);
+    if (partial < 6) ctrl.fail($sformatf("read_clear: only %0d reads returned part of a count", partial));
+
+    // a write still clears
+    inject_tlb_errors(7, 2);
+    wait_scrubbed("before a write");
+    ctrl.spi_write(REGISTER_ECC, 32'h0000_0005, SPI_OK);
+    counters.ecc_edge(COUNTER_WRITE, 0, 0);
+    expect_left("after a write");
+
+    // cut after byte 0: cleared, nothing returned
+    inject_tlb_errors(5, 3);
+    wait_scrubbed("before a cut frame");
+    ctrl.spi_select();
+    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT}), 8, miso);
+    ctrl.spi_deselect();
+    counters.ecc_edge(COUNTER_READ, 0, 0);
+    expect_left("after a read cut after its command byte");
+
+    // cut after byte 3: cleared, bits 31:16 returned
+    inject_tlb_errors(6, 2);
+    wait_scrubbed("before a cut frame");
+    value = counters.ecc_value();
+    ctrl.spi_select();
+    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT, 24'd0}), 32, miso);
+    ctrl.spi_deselect();
+    if (miso[23:0] != {8'd0, value[31:16]})
+      ctrl.fail($sformatf("read_clear: read cut after byte 3 gave %06h, expected %06h", miso[23:0],
+                          {8'd0, value[31:16]}));
+    counters.ecc_edge(COUNTER_READ, 0, 0);
+    expect_left("after a read cut after byte 3");
+
+    // Link reset swept across a read frame: status 00h, zeros or a prefix
+    // of the value, and the count kept until the core took the read and
+    // cleared after it
+    link_offsets  = '{-30, 0, 30, 60, 80, 100, 120, 140, 160, 200, 300, 700, 1200, 1900, 2600, 3100};
+    first_cleared = -1;
+    text          = "";
+    foreach (link_offsets[i]) begin
+      if (counters.ecc_value() == 0) begin
+        inject_tlb_errors(37, 5);
+        wait_scrubbed("before a link reset");
+      end
+      value = counters.ecc_value();
+      read_beside_reset(1'b0, link_offsets[i], data, status);
+      if (status != SPI_OK)
+        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read: status %02h", link_offsets[i], status));
+      if (!is_prefix(data, value))
+        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read: data %08h is no prefix of %08h",
+                            link_offsets[i], data, value));
+      ctrl.spi_read(REGISTER_ECC, data, SPI_OK);
+      if (data == 0) begin
+        if (first_cleared < 0) first_cleared = i;
+        counters.ecc_edge(COUNTER_READ, 0, 0);
+      end else if (data == value) begin
+        if (first_cleared >= 0)
+          ctrl.fail($sformatf("read_clear: link reset %0d ns into a read kept the count, one at %0d ns cleared it",
+                              link_offsets[i], link_offsets[first_cleared]));
+        counters.ecc_edge(COUNTER_READ, 0, 0);
+      end else begin
+        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read left %08h of %08h", link_offsets[i], data,
+                            value));
+      end
+      text = {text, $sformatf(" %0d:%s", link_offsets[i], (data == 0) ? string'("cleared") : string'("kept"))};
+      if (ctrl.failed) return;
+    end
+    $display("read_clear: link reset ns after the command:%s", text);
+    if (first_cleared <= 0) ctrl.fail("read_clear: the link reset sweep does not span the read being taken");
+
+    // core reset inside a read frame: both counts zero, status 01h with
+    // zero data or the whole value with 00h
+    core_offsets = '{0, 60, 100, 140, 200, 1000, 2500};
+    text         = "";
+    foreach (core_offsets[i]) begin
+      inject_tlb_errors(21, 4);
+      wait_scrubbed("before a core reset");
+      value = counters.ecc_value();
+      read_beside_reset(1'b1, core_offsets[i], data, status);
+      if (!((status == SPI_IN_RESET && data == 0) || (status == SPI_OK && data == value)))
+        ctrl.fail($sformatf("read_clear: core reset %0d ns into a read of %08h gave %08h with status %02h",
+                            core_offsets[i], value, data, status));
+      counters.clear();
+      ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
+      ctrl.spi_check(REGISTER_UPSET_COUNT, 32'hffff_ffff, 32'd0);
+      ctrl.spi_write(REGISTER_SCRUB, 32'd0, SPI_OK);
+      text = {text, $sformatf(" %0d:%02h", core_offsets[i], status)};
+      if (ctrl.failed) return;
+    end
+    $display("read_clear: core reset ns after the command, status:%s", text);
+
+    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
+  endtask
+
+  // =========================================================================
   // core_reset: core reset alone in mid-traffic
   // =========================================================================
 
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -34,6 +34,12 @@
   localparam logic [7:0] SPI_IN_RESET = 8'h01;
   localparam logic [7:0] SPI_BAD      = 8'h02;
 
+  // Register addresses and the ID of revision 02h
+  localparam logic [6:0]  REGISTER_ID          = 7'h00;
+  localparam logic [6:0]  REGISTER_ECC_COUNT   = 7'h03;
+  localparam logic [6:0]  REGISTER_UPSET_COUNT = 7'h04;
+  localparam logic [31:0] CHIP_ID              = 32'h4553_4e02;
+
   function automatic answer_t grant(logic [19:0] page);
     return '{result: RESULT_GRANT, reason: REASON_NONE, page: page};
   endfunction
@@ -326,6 +332,81 @@
     endfunction
   endclass
 
+  // =========================================================================
+  // Error counters
+  // =========================================================================
+
+  localparam int COUNTER_KEEP  = 0;
+  localparam int COUNTER_READ  = 1;
+  localparam int COUNTER_WRITE = 2;
+
+  // ECC_COUNT and UPSET_COUNT as revision 02h holds them. A read returns
+  // the value before its edge and keeps the events of that edge; a write
+  // drops them.
+  class error_counters;
+    logic [15:0] corrected;
+    logic [15:0] failed;
+    logic [15:0] upsets;
+
+    function new();
+      clear();
+    endfunction
+
+    function automatic void clear();
+      corrected = '0;
+      failed    = '0;
+      upsets    = '0;
+    endfunction
+
+    static function automatic logic [15:0] add(logic [15:0] count, int events);
+      return (int'(count) + events > 16'hffff) ? 16'hffff : 16'(int'(count) + events);
+    endfunction
+
+    function automatic logic [31:0] ecc_value();
+      return {failed, corrected};
+    endfunction
+
+    function automatic logic [31:0] upset_value();
+      return {16'd0, upsets};
+    endfunction
+
+    // One core clock edge with the access made at it, if any, and the
+    // events counted at it
+    function automatic void ecc_edge(int access, int new_corrected, int new_failed);
+      if (access != COUNTER_KEEP) begin
+        corrected = '0;
+        failed    = '0;
+      end
+      if (access == COUNTER_WRITE) return;
+      corrected = add(corrected, new_corrected);
+      failed    = add(failed, new_failed);
+    endfunction
+
+    function automatic void upset_edge(int access, int new_upsets);
+      if (access != COUNTER_KEEP) upsets = '0;
+      if (access == COUNTER_WRITE) return;
+      upsets = add(upsets, new_upsets);
+    endfunction
+
+    // A read whose edge is not known: it returns part of what was counted
+    // and leaves the rest. Returns an empty string when it could have.
+    function automatic string take_ecc(logic [31:0] value);
+      if (value[15:0] > corrected || value[31:16] > failed)
+        return $sformatf("ECC_COUNT read %08h, but only %08h was counted and not yet read", value, ecc_value());
+      corrected -= value[15:0];
+      failed    -= value[31:16];
+      return "";
+    endfunction
+
+    function automatic string take_upsets(logic [31:0] value);
+      if (value[31:16] != 0 || value[15:0] > upsets)
+        return $sformatf("UPSET_COUNT read %08h, but only %08h was counted and not yet read", value,
+                         upset_value());
+      upsets -= value[15:0];
+      return "";
+    endfunction
+  endclass
+
   // Every answer a request may get, given the memory revisions since it was sent
   function automatic void expected_answers(group_table groups, table_memory memory, logic [3:0] id,
                                            logic [19:0] page, logic write, int since,
