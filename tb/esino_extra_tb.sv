// ===========================================================================
// esino_extra_tb.sv : directed checks of codes, miss entries and states
// ===========================================================================

`timescale 1ns / 1ps

module esino_extra_tb;

  import ref_model::*;

  // =========================================================================
  // Clocks and pins
  // =========================================================================

  real run_period  = 7.142;
  real core_period = 7.142;

  localparam real RESET_NS = 120.0;

  logic core_clk    = 1'b0;
  logic link_in_clk = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_en     = 1'b0;
  logic mbist_en    = 1'b0;

  wire [15:0] link_in_data;
  wire [15:0] link_out_data;
  wire        link_in_valid, link_out_clk, link_out_valid, mbist_done, mbist_fail;
  wire        core_rst_n, link_rst_n, spi_sck, spi_cs_n, spi_mosi, spi_miso, mon_tid, mon_temp;

  // core_period may be raised for a while by a test
  initial begin
    if (!$value$plusargs("period_ns=%f", run_period)) run_period = 7.142;
    core_period = run_period;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #5.0 link_in_clk = ~link_in_clk;
  end

  esino_iommu      dut  (.*);
  esino_controller ctrl (.*);

  // =========================================================================
  // Run selection and watchdog
  // =========================================================================

  string test_name;
  real   watchdog_us = 1000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "codes";
    $timeformat(-9, 1, " ns", 0);
    void'($urandom(7));
    $display("esino_extra_tb: test %s, core period %0.3f ns", test_name, run_period);
    case (test_name)
      "codes":   run_codes();
      "entries": run_entries();
      "states":  run_states();
      default:   ctrl.fail($sformatf("unknown test %s", test_name));
    endcase
    #100;
    if (!ctrl.failed) begin
      $display("esino_extra_tb: %0d answers, %0d fetches checked", ctrl.answers, ctrl.fetches);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    ctrl.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
  end

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_in_clk);
  endtask

  // =========================================================================
  // Groups and tables
  // =========================================================================

  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_SCRUB  = 7'h02;
  localparam logic [6:0] REG_ECC    = 7'h03;
  localparam logic [6:0] REG_UPSET  = 7'h04;
  localparam logic [6:0] REG_MASTER = 7'h10;
  localparam logic [6:0] REG_GROUP  = 7'h20;

  // Groups 0 to 3 check a protection vector and 4 to 7 walk a table.
  // Master m is enabled in group m % 8.
  function automatic logic [19:0] base_of(int group);
    if (group < 4) return 20'h04000 + 20'(group * 'h100);
    return 20'h05000 + 20'(group * 'h20);
  endfunction

  task automatic set_groups();
    for (int g = 0; g < 8; g++) ctrl.spi_write(REG_GROUP + 7'(g), {(g >= 4), 11'd0, base_of(g)}, SPI_OK);
    for (int m = 0; m < 16; m++) ctrl.spi_write(REG_MASTER + 7'(m), {28'd0, 1'b1, 3'(m % 8)}, SPI_OK);
  endtask

  function automatic logic [31:0] line_of(int group, logic [19:0] page);
    return line_address(base_of(group), page);
  endfunction

  // second-level tables take two pages each
  function automatic logic [19:0] table_of(int group, logic [19:0] page);
    return 20'h20000 + 20'(((group - 4) * 1024 + int'(page[19:10])) * 2);
  endfunction

  function automatic logic [31:0] leaf_of(int group, logic [19:0] page);
    return {table_of(group, page), 12'd0} + {19'd0, page[9:0], 3'd0};
  endfunction

  task automatic new_line(int group, logic [19:0] page);
    ctrl.store_line(line_of(group, page), {$urandom, $urandom, $urandom, $urandom});
  endtask

  task automatic map(int group, logic [19:0] page, logic [19:0] frame, logic [1:0] rights);
    ctrl.store_word(first_address(base_of(group), page), {32'd0, table_of(group, page), 12'h001});
    ctrl.store_word(leaf_of(group, page), {32'd0, frame, 9'd0, rights, 1'b1});
  endtask

  // One request, answered before the task returns
  task automatic ask(int master, logic [19:0] page, int write = -1);
    int id;
    ctrl.send_request(4'(master), page, (write < 0) ? 1'($urandom) : 1'(write), id);
    ctrl.wait_answer(id, 5000.0);
  endtask

  task automatic expect_fetches(string what, logic [31:0] address, int count);
    if (ctrl.fetch_total(address) != count)
      ctrl.fail($sformatf("%s: %08h fetched %0d times, expected %0d", what, address, ctrl.fetch_total(address),
                          count));
  endtask

  // Waits until every address has been fetched once
  task automatic wait_fetched(logic [31:0] addresses[$], string what);
    longint limit;
    limit = $time + 3000;
    foreach (addresses[i]) begin
      while (ctrl.fetch_total(addresses[i]) == 0) begin
        if ($time > limit) ctrl.fail($sformatf("%s: no Fetch of %08h within 3000 ns", what, addresses[i]));
        link_cycles(1);
      end
    end
  endtask

  // A held miss for each page, page i in vector group i % 4, returned once
  // every line has been fetched
  task automatic hold_misses(logic [19:0] pages[$], string what, output logic [31:0] lines[$], output int ids[$]);
    int id;
    lines.delete();
    ids.delete();
    foreach (pages[i]) begin
      new_line(i % 4, pages[i]);
      lines.push_back(line_of(i % 4, pages[i]));
      ctrl.hold(lines[i]);
      ctrl.send_request(4'(i % 4), pages[i], 1'($urandom), id);
      ids.push_back(id);
    end
    wait_fetched(lines, what);
  endtask

  task automatic release_all(logic [31:0] lines[$], string what);
    foreach (lines[i]) ctrl.release_hold(lines[i]);
    ctrl.wait_idle(10000.0, what);
  endtask

  task automatic power_up(bit with_bist);
    mbist_en = with_bist;
    #200;
    ctrl.link_rst_n = 1'b1;
    #37;
    ctrl.core_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    power_up(1'b0);
    ctrl.wait_ready(20000.0);
    set_groups();
  endtask

  // =========================================================================
  // Macro words
  // =========================================================================

  function automatic fault_pkg::macro_record model(string pattern);
    fault_pkg::macro_record record;
    record = fault_pkg::find(pattern);
    if (record == null) ctrl.fail($sformatf("bench: no single SRAM model matches %s", pattern));
    return record;
  endfunction

  function automatic fault_pkg::macro_record slice(int way, int index);
    return model($sformatf("u_pvc.u_data_w%0d_s%0d", way, index));
  endfunction

  // Line bit b of {w1, w0} sits in slice b / 48 at bit b % 48
  function automatic logic [143:0] stored_line(int way, int set);
    fault_pkg::macro_record record;
    logic [143:0]           value;
    for (int s = 0; s < 3; s++) begin
      record = slice(way, s);
      value[48 * s +: 48] = record.word[set];
    end
    return value;
  endfunction

  function automatic logic [47:0] stored_word(string pattern, int set);
    fault_pkg::macro_record record;
    record = model(pattern);
    return record.word[set];
  endfunction

  function automatic longint written_at(int way, int index, int set);
    fault_pkg::macro_record record;
    record = slice(way, index);
    return record.written[set];
  endfunction

  function automatic logic [143:0] line_code(logic [127:0] line);
    return {ecc72_encode(line[127:64]), ecc72_encode(line[63:0])};
  endfunction

  function automatic logic [13:0] tag_code(int group, logic [19:0] page);
    return ecc14_encode({page[19:15], 3'(group), 1'b1});
  endfunction

  function automatic logic [44:0] tlb_code(int group, logic [19:0] page, logic [19:0] frame, logic [1:0] rights);
    return ecc45_encode({rights[1], rights[0], frame, page[19:8], 3'(group), 1'b1});
  endfunction

  task automatic expect_pvc_way(int way, int group, logic [19:0] page, string what);
    int          set;
    logic [47:0] tag;
    set = int'(page[14:7]);
    tag = stored_word("u_pvc.u_tag", set);
    if (tag[14 * way +: 14] != tag_code(group, page) || tag[31:28] != 0)
      ctrl.fail($sformatf("%s: tag word %08h of set %0d, way %0d should hold %04h", what, tag[31:0], set, way,
                          tag_code(group, page)));
    if (stored_line(way, set) != line_code(ctrl.memory.line(line_of(group, page))))
      ctrl.fail($sformatf("%s: way %0d of set %0d does not hold the coded line of page %05h", what, way, set,
                          page));
  endtask

  task automatic expect_tlb_word(int way, int group, logic [19:0] page, logic [19:0] frame, logic [1:0] rights,
                                 string what);
    logic [47:0] word;
    word = stored_word($sformatf("u_iotlb.u_way%0d", way), int'(page[7:0]));
    if (word != {3'd0, tlb_code(group, page, frame, rights)})
      ctrl.fail($sformatf("%s: IOTLB way %0d set %0d holds %012h, expected %012h", what, way, page[7:0], word,
                          {3'd0, tlb_code(group, page, frame, rights)}));
  endtask

  // =========================================================================
  // codes: register copies, codewords, scrub and single errors
  // =========================================================================

  task automatic run_codes();
    watchdog_us = 1000.0;
    bring_up();
    upset_free_writes();
    pvc_install_words();
    tlb_hits_need_valid_and_group();
    clean_scrub_pass();
    single_error_sweep();
  endtask

  // All three copies take every write, so none may ever disagree
  task automatic upset_free_writes();
    for (int g = 0; g < 8; g++) ctrl.spi_write(REG_GROUP + 7'(g), 32'h800f_ffff, SPI_OK);
    for (int m = 0; m < 16; m++) ctrl.spi_write(REG_MASTER + 7'(m), 32'hf, SPI_OK);
    ctrl.spi_check(REG_GROUP + 7'd3, 32'hffff_ffff, 32'h800f_ffff);
    ctrl.spi_check(REG_UPSET, 32'hffff_ffff, 32'd0);
    set_groups();
    ctrl.spi_check(REG_UPSET, 32'hffff_ffff, 32'd0);
  endtask

  // Set 40 holds two lines; the first install takes way 0
  localparam logic [19:0] PAGE_A = {5'h15, 8'd40, 7'd0};
  localparam logic [19:0] PAGE_B = {5'h0e, 8'd40, 7'd0};

  task automatic pvc_install_words();
    new_line(0, PAGE_A);
    new_line(1, PAGE_B);
    ask(0, PAGE_A | 20'd3);
    ask(1, PAGE_B | 20'd70);
    expect_pvc_way(0, 0, PAGE_A, "first install");
    expect_pvc_way(1, 1, PAGE_B, "second install");
    ask(0, PAGE_A | 20'd100);
    ask(1, PAGE_B | 20'd9);
    expect_fetches("lines of both ways", line_of(0, PAGE_A), 1);
    expect_fetches("lines of both ways", line_of(1, PAGE_B), 1);
  endtask

  // A word written zero by initialization holds page 0 of group 0, and a
  // way of another group may hold the same page
  task automatic tlb_hits_need_valid_and_group();
    logic [19:0] low;
    logic [19:0] shared;
    low    = 20'h00037;
    shared = 20'h3c35b;
    map(4, low, 20'h1a2b3, 2'b11);
    ask(4, low, 1'b0);
    ask(12, low, 1'b1);
    expect_fetches("page 0 table walk", leaf_of(4, low), 1);
    expect_tlb_word(0, 4, low, 20'h1a2b3, 2'b11, "page 0 install");
    for (int w = 1; w < 4; w++) begin
      if (stored_word($sformatf("u_iotlb.u_way%0d", w), int'(low[7:0])) != 0)
        ctrl.fail($sformatf("page 0 install: IOTLB way %0d of set %0d written", w, low[7:0]));
    end

    map(4, shared, 20'h0aaaa, 2'b01);
    map(5, shared, 20'h05555, 2'b11);
    ask(4, shared, 1'b0);
    ask(5, shared, 1'b1);
    ask(4, shared, 1'b0);
    ask(13, shared, 1'b1);
    ask(12, shared, 1'b1);
    expect_fetches("one page in two groups", leaf_of(4, shared), 1);
    expect_fetches("one page in two groups", leaf_of(5, shared), 1);
    expect_tlb_word(0, 4, shared, 20'h0aaaa, 2'b01, "first group of a page");
    expect_tlb_word(1, 5, shared, 20'h05555, 2'b11, "second group of a page");
  endtask

  // A sweep with no error counts nothing
  task automatic clean_scrub_pass();
    for (int i = 0; i < 6; i++) begin
      logic [19:0] page;
      page = {5'(i * 5 + 3), 8'(48 + i), 7'd0};
      new_line(i % 4, page);
      ask(i % 4, page | 20'(i));
      map(4 + i % 4, {12'(i * 'h155), 8'(48 + i)}, 20'(i * 'h3333), 2'(i));
      ask(4 + i % 4, {12'(i * 'h155), 8'(48 + i)});
    end
    ctrl.spi_write(REG_ECC, 32'd0, SPI_OK);
    ctrl.spi_write(REG_SCRUB, 32'd0, SPI_OK);
    link_cycles(3000);
    ctrl.spi_write(REG_SCRUB, 32'h0020_0000, SPI_OK);
    ctrl.spi_check(REG_ECC, 32'hffff_ffff, 32'd0);
    expect_pvc_way(0, 0, PAGE_A, "after a scrub pass");
    expect_pvc_way(1, 1, PAGE_B, "after a scrub pass");
  endtask

  // Every bit of both codewords of both ways of set 40, one at a time. A
  // data bit is looked up itself; a check bit with a bit of its codeword.
  task automatic single_error_sweep();
    fault_pkg::macro_record record;
    logic [47:0]            mask;
    logic [19:0]            page;
    int                     group;
    int                     line_bit;
    int                     lookup_bit;
    int                     fetches;
    for (int way = 0; way < 2; way++) begin
      group = way;
      page  = way ? PAGE_B : PAGE_A;
      for (int word = 0; word < 2; word++) begin
        for (int position = 0; position < 72; position++) begin
          line_bit   = 72 * word + position;
          record     = slice(way, line_bit / 48);
          mask       = 48'd1 << (line_bit % 48);
          lookup_bit = 64 * word + ((position < 64) ? position : int'($urandom_range(63, 0)));
          fetches    = ctrl.fetches;
          fault_pkg::inject(record, 40, mask);
          link_cycles(2);
          ask(group + 8 * $urandom_range(1, 0), page | 20'(lookup_bit));
          fault_pkg::inject(record, 40, mask);
          link_cycles(2);
          if (ctrl.fetches != fetches)
            ctrl.fail($sformatf("single error in way %0d word %0d bit %0d: line fetched again", way, word,
                                position));
        end
      end
      expect_pvc_way(way, group, page, "after the single errors");
    end
  endtask

  // =========================================================================
  // entries: every miss entry through failure, flush, release and refill
  // =========================================================================

  task automatic run_entries();
    watchdog_us = 400.0;
    bring_up();
    fills_fail_in_every_entry();
    flush_marks_every_entry();
    entry_freed_beside_held_slots();
    for (int held = 0; held < 4; held++) begin
      refill_into_failed_way(held, 1'b1);
      refill_into_failed_way(held, 1'b0);
    end
  endtask

  // Three uncorrectable fills for four misses at once
  task automatic fills_fail_in_every_entry();
    logic [31:0] lines[$];
    logic [19:0] pages[$];
    int          ids[$];
    for (int i = 0; i < 4; i++) begin
      pages.push_back({5'(i + 1), 8'(100 + i), 7'(i * 9)});
      ctrl.plan_faults(line_of(i, pages[i]), '{FILL_DOUBLE, FILL_DOUBLE, FILL_DOUBLE});
    end
    hold_misses(pages, "four failing misses", lines, ids);
    foreach (ids[i]) ctrl.force_answer(ids[i], deny(REASON_ERROR));
    release_all(lines, "four failing misses");
    foreach (lines[i]) expect_fetches("three uncorrectable fills", lines[i], 3);

    foreach (pages[i]) ask(i + 8, pages[i] ^ 20'd17);
    foreach (lines[i]) expect_fetches("fill after a denial", lines[i], 4);
  endtask

  // A full flush behind four waiting misses: none of them may install
  task automatic flush_marks_every_entry();
    logic [31:0]  lines[$];
    logic [19:0]  pages[$];
    int           ids[$];
    logic [127:0] value;
    int           id;
    for (int i = 0; i < 4; i++) pages.push_back({5'(i + 9), 8'(110 + i), 7'(i * 21)});
    hold_misses(pages, "misses before a flush", lines, ids);
    foreach (lines[i]) begin
      value = ctrl.memory.line(lines[i]);
      value[pages[i][6:0]] = ~value[pages[i][6:0]];
      ctrl.store_line(lines[i], value);
    end
    ctrl.send_flush(2'b00, 3'd0, 20'd0, id);
    link_cycles(60);
    if (ctrl.transactions[id].answered) ctrl.fail("flush answered before the older misses");
    release_all(lines, "misses before a flush");
    foreach (lines[i]) begin
      ask(i + 8, pages[i]);
      expect_fetches("line filled across a flush", lines[i], 2);
    end
  endtask

  // An entry whose requests are answered is free again while other entries
  // still hold most of the request table
  task automatic entry_freed_beside_held_slots();
    logic [31:0] held[$];
    logic [31:0] second[$];
    logic [31:0] fresh[$];
    logic [19:0] page;
    int          ids[$];
    int          id;
    page = {5'd20, 8'd120, 7'd0};
    hold_misses('{page}, "joined miss", held, ids);
    repeat (21) ctrl.send_request(4'd8, page | 20'($urandom_range(127, 0)), 1'($urandom), id);
    hold_misses('{{5'd21, 8'd121, 7'd0}}, "second held miss", second, ids);
    held.push_back(second[0]);

    page = {5'd22, 8'd122, 7'd0};
    new_line(2, page);
    ask(2, page | 20'd5);
    link_cycles(20);

    hold_misses('{{5'd23, 8'd123, 7'd0}, {5'd24, 8'd124, 7'd0}}, "two misses beside two held entries", fresh, ids);
    release_all({held, fresh}, "misses beside held entries");
  endtask

  // Way 1 of a set fails, in its tag or in its data, while 'held' other
  // misses wait, so that another entry makes the refetch. The line must go
  // back into way 1 and leave way 0 alone.
  task automatic refill_into_failed_way(int held, bit in_tag);
    fault_pkg::macro_record record;
    logic [31:0]            waiting[$];
    logic [19:0]            pages[$];
    int                     ids[$];
    logic [19:0]            page_a;
    logic [19:0]            page_b;
    int                     set;
    longint                 injected;
    set    = 70 + 2 * held + int'(in_tag);
    page_a = {5'h11, 8'(set), 7'd0};
    page_b = {5'h12, 8'(set), 7'd0};
    new_line(2, page_a);
    new_line(3, page_b);
    ask(2, page_a);
    ask(3, page_b);
    expect_pvc_way(1, 3, page_b, "line before its refetch");

    for (int i = 0; i < held; i++) pages.push_back({5'(25 + i), 8'(140 + 8 * held + 4 * int'(in_tag) + i), 7'd0});
    hold_misses(pages, "misses ahead of a refetch", waiting, ids);

    record = in_tag ? model("u_pvc.u_tag") : slice(1, 0);
    fault_pkg::inject(record, set, in_tag ? 48'h0000_c000 : 48'h3);
    link_cycles(2);
    injected = $time;
    ask(3, page_b | 20'd7);
    expect_fetches("uncorrectable line", line_of(3, page_b), 2);
    for (int s = 0; s < 3; s++) begin
      if (written_at(1, s, set) < injected)
        ctrl.fail($sformatf("refetch in set %0d: slice %0d of the failed way 1 not written", set, s));
      if (written_at(0, s, set) > injected)
        ctrl.fail($sformatf("refetch in set %0d: slice %0d of way 0 written", set, s));
    end
    expect_pvc_way(0, 2, page_a, "way beside a refetch");
    expect_pvc_way(1, 3, page_b, "refetched line");

    release_all(waiting, "misses ahead of a refetch");
    ask(10, page_a | 20'd99);
    expect_fetches("line beside a refetch", line_of(2, page_a), 1);
  endtask

  // =========================================================================
  // states: BIST, Start, reset overlap and a slow core clock
  // =========================================================================

  task automatic run_states();
    watchdog_us = 1000.0;
    bist_through_link_reset();
    start_only_from_start();
    reset_overlap_sweep();
    slow_core_register_reads();
  endtask

  // Only a core reset ends BIST
  task automatic bist_through_link_reset();
    longint limit;
    logic [31:0] data;
    ctrl.forbid_ready = 1'b1;
    power_up(1'b1);
    limit = $time + 100000;
    while (mbist_done !== 1'b1) begin
      if ($time > limit) ctrl.fail("BIST: mbist_done did not rise within 100 us");
      link_cycles(10);
    end
    if (mbist_fail !== 1'b0) ctrl.fail("BIST: mbist_fail high on fault-free arrays");
    ctrl.spi_check(REG_STATUS, 32'h0000_001f, 32'h0000_000a);

    ctrl.assert_link_reset();
    #(RESET_NS);
    ctrl.link_rst_n = 1'b1;
    link_cycles(10);
    repeat (3) ctrl.spi_check(REG_STATUS, 32'h0000_001f, 32'h0000_000a);
    ctrl.spi_read(REG_MASTER, data, SPI_IN_RESET);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) ctrl.fail("BIST: result changed by a link reset");

    ctrl.forbid_ready = 1'b0;
    ctrl.assert_core_reset();
    mbist_en = 1'b0;
    #(RESET_NS);
    ctrl.core_rst_n = 1'b1;
    ctrl.wait_ready(20000.0);
    link_cycles(20);
    ctrl.spi_check(REG_STATUS, 32'h0000_001f, 32'h0000_0007);
  endtask

  // A Request or Flush whose low byte equals the epoch is no Start
  task automatic start_only_from_start();
    logic [7:0] epoch;
    int         answers;
    ctrl.auto_start = 1'b0;
    ctrl.assert_link_reset();
    #(RESET_NS);
    ctrl.link_rst_n = 1'b1;
    ctrl.wait_ready(20000.0);
    epoch = ctrl.last_epoch;
    ctrl.transmit_enable = 1'b0;
    while (ctrl.current.size() != 0 || ctrl.raw_beats.size() != 0) link_cycles(1);
    answers = ctrl.answers;

    ctrl.place_beats('{{3'b000, 5'd3, epoch}, 16'h0012});
    ctrl.place_idle(1);
    ctrl.place_beats('{{4'b0110, 4'd5, epoch}, 16'h0000});
    ctrl.place_idle(1);
    for (int i = 0; i < 8; i++) ctrl.place_beats('{{3'b000, 5'(i), 4'(i), 4'd1}, 16'h2000});
    ctrl.place_idle(2);
    while (ctrl.raw_beats.size() != 0) link_cycles(1);
    link_cycles(100);
    if (ctrl.answers != answers) ctrl.fail("Start: requests answered after a Request carrying the epoch");
    ctrl.spi_check(REG_STATUS, 32'h0000_0007, 32'h0000_0003);

    ctrl.open_link(epoch);
    ctrl.transmit_enable = 1'b1;
    ctrl.auto_start      = 1'b1;
    link_cycles(10);
    for (int i = 0; i < 4; i++) ask(i, 20'($urandom));
  endtask

  // Core and link resets at offsets from 14 link cycles before to 30 after
  // each other, overlapping or not
  task automatic reset_overlap_sweep();
    real core_delay;
    real link_delay;
    for (int offset = -14; offset <= 30; offset += 2) begin
      core_delay = (offset < 0) ? -10.0 * real'(offset) : 0.0;
      link_delay = (offset > 0) ? 10.0 * real'(offset) + 3.3 : 3.3;
      @(posedge link_in_clk);
      fork
        begin
          #(core_delay);
          ctrl.assert_core_reset();
          #(RESET_NS);
          ctrl.core_rst_n = 1'b1;
        end
        begin
          #(link_delay);
          ctrl.assert_link_reset();
          #(RESET_NS);
          ctrl.link_rst_n = 1'b1;
        end
      join
      ctrl.wait_ready(20000.0);
      link_cycles(10);
      for (int i = 0; i < 3; i++) ask($urandom_range(15, 0), 20'($urandom));
    end
  endtask

  // With the core clock slowed down, a read started while the answer to a
  // read cut short is still out must return its own register or status 01h
  task automatic slow_core_register_reads();
    real         periods[6] = '{60.0, 100.0, 150.0, 200.0, 280.0, 400.0};
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [63:0] miso;
    logic [7:0]  status;
    int          refused;
    first  = 32'h0001_2345;
    second = 32'h8006_789a;
    ctrl.spi_write(REG_GROUP + 7'd2, first, SPI_OK);
    ctrl.spi_write(REG_GROUP + 7'd3, second, SPI_OK);
    foreach (periods[p]) begin
      core_period = periods[p];
      link_cycles(100);
      refused = 0;
      for (int trial = 0; trial < 3; trial++) begin
        ctrl.spi_select();
        ctrl.spi_shift(64'({1'b1, REG_GROUP + 7'd2}), 8, miso);
        ctrl.spi_deselect();
        ctrl.spi_access(1'b1, REG_GROUP + 7'd3, 32'd0, data, status);
        if (status == SPI_IN_RESET && data == 0) refused++;
        else if (status != SPI_OK || data != second)
          ctrl.fail($sformatf("slow core (%0.0f ns): read of GROUP3 gave %08h with status %02h", periods[p],
                              data, status));
        link_cycles(4 * int'(periods[p]));
      end
      $display("slow core %0.0f ns: %0d of 3 reads refused", periods[p], refused);
    end
    core_period = run_period;
    link_cycles(50);
    ctrl.spi_check(REG_GROUP + 7'd2, 32'hffff_ffff, first);
    ctrl.spi_check(REG_GROUP + 7'd3, 32'hffff_ffff, second);
  endtask

endmodule
