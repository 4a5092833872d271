// ===========================================================================
// esino_tb.sv : self-checking top-level testbench of Esino-IOMMU
// ===========================================================================

`timescale 1ns / 1ps

module esino_tb;

  import ref_model::*;

  // =========================================================================
  // Clocks and pins
  // =========================================================================

  real core_period = 7.142;

  // Resets are held for 12 link cycles, above the 10 that the pins need
  localparam real RESET_NS = 120.0;

  logic        core_clk    = 1'b0;
  logic        link_in_clk = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        mbist_en    = 1'b0;

  wire         link_in_valid;
  wire  [15:0] link_in_data;
  wire         link_out_clk;
  wire         link_out_valid;
  wire  [15:0] link_out_data;
  wire         core_rst_n;
  wire         link_rst_n;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         mbist_done;
  wire         mbist_fail;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // link clock on a phase that drifts against the core clock
  initial begin
    #3.7;
    forever #5.0 link_in_clk = ~link_in_clk;
  end

  // =========================================================================
  // Design and controller
  // =========================================================================

  esino_iommu dut (
    .link_in_clk    (link_in_clk),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  esino_controller ctrl (
    .link_in_clk    (link_in_clk),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso)
  );

  // =========================================================================
  // Run selection and watchdog
  // =========================================================================

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("verbose")) ctrl.verbose = 1'b1;
    $timeformat(-9, 1, " ns", 0);
    void'($urandom(seed));
    $display("esino_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    check_ecc_model();
    case (test_name)
      "workload":   run_workload();
      "mixed":      run_mixed();
      "hit_bound":  run_hit_bound();
      "joins":      run_joins();
      "flush":      run_flush();
      "fill_ecc":   run_fill_ecc();
      "array_ecc":  run_array_ecc();
      "read_clear": run_read_clear();
      "spi": begin
        run_spi();
        run_read_clear();
      end
      "core_reset": run_core_reset();
      "link_reset": begin
        run_link_reset();
        spi_frames_after_link_reset();
      end
      "spi_after_link_reset": run_spi_after_link_reset();
      "mbist":      run_mbist();
      "directed":   run_directed();
      default:      ctrl.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  real watchdog_us = 2000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    ctrl.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
  end

  task automatic finish_run();
    #100;
    if (!ctrl.failed) begin
      $display("esino_tb: %0d answers, %0d fetches checked", ctrl.answers, ctrl.fetches);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic check_ecc_model();
    string problem;
    problem = secded_self_test();
    if (problem != "") ctrl.fail({"SEC-DED model: ", problem});
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_in_clk);
  endtask

  // =========================================================================
  // Tables and group setup
  // =========================================================================

  // Masters m and m + 8 share group m % 8. Groups 0 to 3 check a protection
  // vector, groups 4 to 7 walk a two-level table.
  localparam logic [19:0] VECTOR_BASE = 20'h01000;
  localparam logic [19:0] TABLE_BASE  = 20'h02000;
  localparam logic [19:0] LEVEL2_BASE = 20'h10000;

  function automatic logic [19:0] group_base(int group);
    if (group < 4) return VECTOR_BASE + 20'(group * 'h40);
    return TABLE_BASE + 20'((group - 4) * 'h10);
  endfunction

  function automatic logic [3:0] master_of(int group);
    return 4'(group + 8 * $urandom_range(1, 0));
  endfunction

  function automatic logic [19:0] level2_table(int group, logic [19:0] page);
    return LEVEL2_BASE + 20'(((group - 4) * 1024 + int'(page[19:10])) * 2);
  endfunction

  task automatic configure_groups();
    for (int g = 0; g < 8; g++) ctrl.spi_write(7'h20 + 7'(g), {(g >= 4), 11'd0, group_base(g)}, SPI_OK);
    for (int m = 0; m < 16; m++) ctrl.spi_write(7'h10 + 7'(m), {28'd0, 1'b1, 3'(m % 8)}, SPI_OK);
  endtask

  // Random protection line, mostly granting
  task automatic fill_vector_line(int group, logic [19:0] page);
    logic [127:0] line;
    line = {$urandom, $urandom, $urandom, $urandom} | {$urandom, $urandom, $urandom, $urandom};
    ctrl.store_line(line_address(group_base(group), page), line);
  endtask

  // Valid mapping with random permissions
  task automatic map_page(int group, logic [19:0] page, logic [19:0] frame, logic [1:0] permissions);
    logic [19:0] second;
    second = level2_table(group, page);
    ctrl.store_word(first_address(group_base(group), page), {32'd0, second, 12'h001});
    ctrl.store_word({second, 12'd0} + {19'd0, page[9:0], 3'd0}, {32'd0, frame, 9'd0, permissions, 1'b1});
  endtask

  function automatic logic [31:0] second_of(int group, logic [19:0] page);
    return {level2_table(group, page), 12'd0} + {19'd0, page[9:0], 3'd0};
  endfunction

  // =========================================================================
  // Working set
  // =========================================================================

  // Each warm vector line owns one protection-vector set and each warm
  // table page one IOTLB set, so no warm entry can be evicted.
  logic [19:0] warm_lines[$];
  int          warm_line_group[$];
  logic [19:0] warm_pages[$];
  int          warm_page_group[$];

  task automatic build_working_set(int lines_per_group, int pages_per_group);
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < lines_per_group; i++) begin
        logic [19:0] page;
        page = {5'($urandom), 8'(g * 16 + i), 7'd0};
        fill_vector_line(g, page);
        warm_lines.push_back(page);
        warm_line_group.push_back(g);
      end
    end
    for (int g = 4; g < 8; g++) begin
      for (int i = 0; i < pages_per_group; i++) begin
        logic [19:0] page;
        page = {12'($urandom), 8'((g - 4) * 32 + i)};
        map_page(g, page, 20'($urandom), 2'($urandom_range(3, 1)));
        warm_pages.push_back(page);
        warm_page_group.push_back(g);
      end
    end
  endtask

  task automatic send_warm_request(output int id);
    int choice;
    if ($urandom_range(1, 0) == 0) begin
      choice = $urandom_range(warm_lines.size() - 1, 0);
      ctrl.send_request(master_of(warm_line_group[choice]), warm_lines[choice] | 20'($urandom_range(127, 0)),
                        1'($urandom), id);
    end else begin
      choice = $urandom_range(warm_pages.size() - 1, 0);
      ctrl.send_request(master_of(warm_page_group[choice]), warm_pages[choice], 1'($urandom), id);
    end
  endtask

  task automatic warm_caches();
    int id;
    foreach (warm_lines[i]) ctrl.send_request(master_of(warm_line_group[i]), warm_lines[i], 1'b0, id);
    foreach (warm_pages[i]) ctrl.send_request(master_of(warm_page_group[i]), warm_pages[i], 1'b0, id);
    ctrl.wait_idle(50000.0, "warm-up");
  endtask

  // =========================================================================
  // Placed beats and array checks
  // =========================================================================

  // Stops the controller's own sending once the message on the wire ends,
  // so that a test can place beats at exact link cycles
  task automatic wait_quiet();
    ctrl.transmit_enable = 1'b0;
    while (ctrl.current.size() != 0 || ctrl.raw_beats.size() != 0) link_cycles(1);
  endtask

  task automatic wait_placed();
    while (ctrl.raw_beats.size() != 0) link_cycles(1);
  endtask

  // The Fill of a held address, once its Fetch has been answered
  task automatic take_held_fill(logic [31:0] address, output controller_pkg::pending_fill fill);
    longint limit;
    limit = $time + 5000;
    while (ctrl.waiting_fills(address) == 0) begin
      if ($time > limit) ctrl.fail($sformatf("bench: no Fetch of %08h within 5000 ns", address));
      link_cycles(1);
    end
    fill = ctrl.take_fill(address);
  endtask

  // No line in two valid ways of a set, read from the SRAM models
  task automatic check_pvc_single_way(int set, string what);
    fault_pkg::macro_record tag;
    logic [47:0]            word;
    tag = model("u_pvc.u_tag");
    if (tag == null) return;
    word = tag.word[set];
    if (word[0] && word[14] && word[8:1] == word[22:15])
      ctrl.fail($sformatf("%s: protection-vector set %0d holds one line in both ways (tag word %07h)",
                          what, set, word[27:0]));
  endtask

  task automatic check_tlb_single_way(int set, string what);
    fault_pkg::macro_record ways[4];
    foreach (ways[i]) begin
      ways[i] = model($sformatf("u_iotlb.u_way%0d", i));
      if (ways[i] == null) return;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (ways[i].word[set][0] && ways[j].word[set][0] && ways[i].word[set][15:1] == ways[j].word[set][15:1])
          ctrl.fail($sformatf("%s: IOTLB set %0d holds one page in ways %0d and %0d", what, set, i, j));
      end
    end
  endtask

  // =========================================================================
  // Bring-up
  // =========================================================================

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
    configure_groups();
  endtask

  // Link cycles per answer over the answers logged, from the first logged
  // answer to the last
  function automatic real cycles_per_answer(int skip);
    longint first;
    longint last;
    int     count;
    count = ctrl.answer_log.size() - skip;
    if (count < 2) return 0.0;
    first = ctrl.answer_log[skip];
    last  = ctrl.answer_log[$];
    return real'(last - first) / 10.0 / real'(count - 1);
  endfunction

  // =========================================================================
  // workload: sustained hits at the full link rate
  // =========================================================================

  task automatic run_workload();
    int  id;
    int  fetches_before;
    real figure;
    watchdog_us = 600.0;
    bring_up();
    build_working_set(8, 32);
    warm_caches();

    fetches_before    = ctrl.fetches;
    ctrl.measure      = 1'b1;
    repeat (3000) send_warm_request(id);
    ctrl.wait_idle(20000.0, "workload");
    ctrl.measure = 1'b0;

    if (ctrl.fetches != fetches_before)
      ctrl.fail($sformatf("workload: %0d Fetches during a stream of hits", ctrl.fetches - fetches_before));
    figure = cycles_per_answer(64);
    $display("FIGURE link_cycles_per_request %0.3f", figure);
  endtask

  // =========================================================================
  // mixed: misses, joins, flushes and table changes
  // =========================================================================

  task automatic run_mixed();
    int          id;
    int          choice;
    int          group;
    logic [19:0] cold_pages[$];
    int          cold_groups[$];
    logic [19:0] page;
    real         figure;
    watchdog_us = 1500.0;
    bring_up();
    build_working_set(8, 16);
    warm_caches();

    // cold pool, some unmapped or with an invalid second level
    for (int i = 0; i < 48; i++) begin
      group = $urandom_range(7, 0);
      page  = 20'($urandom);
      if (group < 4) begin
        page[14:7] = 8'($urandom_range(255, 64));
        fill_vector_line(group, page);
      end else begin
        page[7:0] = 8'($urandom_range(255, 128));
        case ($urandom_range(5, 0))
          0:       ctrl.store_word(second_of(group, page), 64'd0);
          1:       ;
          default: map_page(group, page, 20'($urandom), 2'($urandom));
        endcase
      end
      cold_pages.push_back(page);
      cold_groups.push_back(group);
      if ($urandom_range(9, 0) == 0) begin
        if (group < 4) ctrl.plan_faults(line_address(group_base(group), page), '{FILL_SINGLE});
        else ctrl.plan_faults(first_address(group_base(group), page), '{FILL_SINGLE});
      end
    end
    ctrl.fill_delay_min = 5;
    ctrl.fill_delay_max = 60;

    ctrl.measure = 1'b1;
    for (int n = 0; n < 1500; n++) begin
      choice = $urandom_range(99, 0);
      if (choice < 70) begin
        send_warm_request(id);
      end else if (choice < 92) begin
        choice = $urandom_range(cold_pages.size() - 1, 0);
        page   = cold_pages[choice];
        if (cold_groups[choice] < 4) page[6:0] = 7'($urandom);
        ctrl.send_request(master_of(cold_groups[choice]), page, 1'($urandom), id);
      end else if (choice < 97) begin
        // a table change, flushed at once
        choice = $urandom_range(cold_pages.size() - 1, 0);
        group  = cold_groups[choice];
        page   = cold_pages[choice];
        if (group < 4) fill_vector_line(group, page);
        else map_page(group, page, 20'($urandom), 2'($urandom));
        ctrl.send_flush(2'b10, 3'(group), page, id);
      end else if (choice < 99) begin
        ctrl.send_flush(2'b01, 3'($urandom), 20'd0, id);
      end else begin
        ctrl.send_flush(2'($urandom_range(3, 0) == 0 ? 3 : 0), 3'd0, 20'd0, id);
      end
    end
    ctrl.wait_idle(50000.0, "mixed");
    ctrl.measure = 1'b0;

    figure = cycles_per_answer(0);
    $display("FIGURE mixed_link_cycles_per_request %0.3f", figure);
  endtask

  // =========================================================================
  // hit_bound: hits while MISS_ENTRIES misses wait for their fills
  // =========================================================================

  // MISS_ENTRIES is 4 (specification, sizes); +misses=N holds another number
  int miss_entries = 4;

  task automatic run_hit_bound();
    int          id;
    int          miss_ids[$];
    logic [31:0] addresses[$];
    logic [19:0] page;
    int          group;
    longint      limit;
    real         figure;
    watchdog_us = 600.0;
    if (!$value$plusargs("misses=%d", miss_entries)) miss_entries = 4;
    bring_up();
    build_working_set(8, 32);
    warm_caches();

    // vector and table misses in sets the working set leaves free
    for (int i = 0; i < miss_entries; i++) begin
      group = i % 8;
      page  = 20'($urandom);
      if (group < 4) begin
        page[14:7] = 8'(200 + i);
        fill_vector_line(group, page);
        addresses.push_back(line_address(group_base(group), page));
      end else begin
        page[7:0] = 8'(200 + i);
        map_page(group, page, 20'($urandom), 2'b11);
        addresses.push_back(first_address(group_base(group), page));
      end
      ctrl.hold(addresses[$]);
      ctrl.send_request(master_of(group), page, 1'b0, id);
      miss_ids.push_back(id);
    end
    limit = $time + 5000;
    foreach (addresses[i]) begin
      while (ctrl.fetch_total(addresses[i]) == 0) begin
        if ($time > limit)
          ctrl.fail($sformatf("hit_bound: miss %0d of %0d not fetched while the others wait", i, miss_entries));
        link_cycles(1);
      end
    end

    // hit stream against the remaining credits
    ctrl.measure = 1'b1;
    repeat (600) send_warm_request(id);
    limit = $time + 20000;
    while (ctrl.outstanding.size() > miss_entries || ctrl.request_queue.size() != 0) begin
      if ($time > limit) ctrl.fail("hit_bound: hits not answered while misses wait");
      link_cycles(1);
    end
    ctrl.measure = 1'b0;
    foreach (miss_ids[i]) begin
      if (ctrl.transactions[miss_ids[i]].answered)
        ctrl.fail($sformatf("hit_bound: miss %0d answered before its fill", i));
    end

    figure = cycles_per_answer(32);
    $display("FIGURE hit_bound_link_cycles_per_request %0.3f", figure);
    if (figure > 2.05)
      ctrl.fail($sformatf("hit_bound: %0.3f link cycles per hit with %0d misses waiting, limit 2.05",
                          figure, miss_entries));

    stalled_miss(addresses);
    ctrl.wait_idle(20000.0, "hit_bound misses");
  endtask

  // With every entry waiting, one more miss and two hits wait for an entry.
  // Releasing one Fill must let its install and the stalled miss go on
  // (messages-v10, pipeline-v8).
  task automatic stalled_miss(logic [31:0] addresses[$]);
    int          id;
    int          stalled;
    logic [19:0] page;
    logic [31:0] line;
    page = {5'd17, 8'd210, 7'd9};
    fill_vector_line(1, page);
    line = line_address(group_base(1), page);
    ctrl.send_request(master_of(1), page, 1'b0, stalled);
    repeat (2) send_warm_request(id);
    link_cycles(100);
    if (addresses.size() >= 4 && ctrl.fetch_total(line) != 0)
      ctrl.fail("hit_bound: a miss was fetched while every entry was waiting");
    ctrl.release_hold(addresses[0]);
    ctrl.wait_answer(stalled, 5000.0);
    foreach (addresses[i]) ctrl.release_hold(addresses[i]);
  endtask

  // =========================================================================
  // joins: many requests on one waiting line or page
  // =========================================================================

  task automatic run_joins();
    int          id;
    int          hit_id;
    int          vector_ids[$];
    int          table_ids[$];
    logic [19:0] line_page;
    logic [19:0] table_page;
    logic [31:0] line;
    logic [31:0] first;
    logic [31:0] second;
    int          fetched_line;
    int          fetched_first;
    int          fetched_second;
    watchdog_us = 600.0;
    bring_up();
    build_working_set(4, 8);
    warm_caches();

    line_page  = {5'd3, 8'd190, 7'd0};
    table_page = {12'h5a5, 8'd190};
    fill_vector_line(1, line_page);
    map_page(5, table_page, 20'h12345, 2'b01);
    line   = line_address(group_base(1), line_page);
    first  = first_address(group_base(5), table_page);
    second = second_of(5, table_page);
    ctrl.hold(line);
    ctrl.hold(first);
    fetched_line   = ctrl.fetch_total(line);
    fetched_first  = ctrl.fetch_total(first);
    fetched_second = ctrl.fetch_total(second);

    // 20 requests into the line, 11 to the page, one hit
    for (int i = 0; i < 20; i++) begin
      ctrl.send_request(master_of(1), line_page | 20'($urandom_range(127, 0)), 1'($urandom), id);
      vector_ids.push_back(id);
    end
    for (int i = 0; i < 11; i++) begin
      ctrl.send_request(master_of(5), table_page, 1'($urandom), id);
      table_ids.push_back(id);
    end
    link_cycles(100);
    send_warm_request(hit_id);
    ctrl.wait_answer(hit_id, 2000.0);

    foreach (vector_ids[i]) if (ctrl.transactions[vector_ids[i]].answered)
      ctrl.fail("joins: a request answered before the fill of its line");
    foreach (table_ids[i]) if (ctrl.transactions[table_ids[i]].answered)
      ctrl.fail("joins: a request answered before the fill of its page");

    ctrl.release_hold(line);
    ctrl.release_hold(first);
    ctrl.wait_idle(20000.0, "joins");
    // A warm page can share the first-level word, so the counts start here
    if (ctrl.fetch_total(line) - fetched_line != 1)
      ctrl.fail($sformatf("joins: %0d Fetches for one line, expected 1", ctrl.fetch_total(line) - fetched_line));
    if (ctrl.fetch_total(first) - fetched_first != 1 || ctrl.fetch_total(second) - fetched_second != 1)
      ctrl.fail($sformatf("joins: %0d and %0d Fetches for one page's two levels, expected 1 and 1",
                          ctrl.fetch_total(first) - fetched_first, ctrl.fetch_total(second) - fetched_second));

    // the line and page are now cached
    ctrl.send_request(master_of(1), line_page | 20'd77, 1'b0, id);
    ctrl.send_request(master_of(5), table_page, 1'b0, id);
    ctrl.wait_idle(5000.0, "joins after fill");
    if (ctrl.fetch_total(line) - fetched_line != 1 || ctrl.fetch_total(second) - fetched_second != 1)
      ctrl.fail("joins: the filled line or page missed again");

    // lookups of one set while its line installs, with hits beside them
    for (int round = 0; round < 6; round++) begin
      logic [19:0] held_page;
      logic [19:0] other_page;
      held_page  = {5'(round), 8'(200 + round), 7'd0};
      other_page = {5'(round + 16), 8'(200 + round), 7'd0};
      fill_vector_line(2, held_page);
      fill_vector_line(2, other_page);
      line = line_address(group_base(2), held_page);
      ctrl.hold(line);
      ctrl.send_request(master_of(2), held_page, 1'b0, id);
      while (ctrl.fetch_total(line) == 0) link_cycles(1);
      ctrl.release_hold(line);
      link_cycles(round);
      for (int i = 0; i < 8; i++) begin
        ctrl.send_request(master_of(2), ((i % 2) ? other_page : held_page) | 20'($urandom_range(127, 0)),
                          1'($urandom), id);
        send_warm_request(id);
      end
      ctrl.wait_idle(5000.0, "lookups beside an install");
    end

    for (int offset = -4; offset <= 12; offset++) request_beside_install(offset, 8'(100 + offset + 4));
  endtask

  // B to the line of A's waiting Fill, placed at a link cycle offset from
  // the end of that Fill (pipeline-v1 to v3). Offsets below zero send B
  // first, so it joins A's entry, and larger ones meet the install write
  // around B's cycle 5. The models count from A's pop in core cycles, the
  // bench sweeps link cycles from the Fill. B must never fetch the line.
  task automatic request_beside_install(int offset, logic [7:0] set);
    int                          id;
    logic [19:0]                 page;
    logic [31:0]                 line;
    logic [31:0]                 beats;
    controller_pkg::pending_fill fill;
    page = {5'(offset + 4), set, 7'd0};
    fill_vector_line(2, page);
    line = line_address(group_base(2), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(2), page | 20'd1, 1'b0, id);
    take_held_fill(line, fill);
    ctrl.release_hold(line);
    wait_quiet();
    ctrl.claim_request(master_of(2), page | 20'(offset + 40), 1'($urandom), id, beats);
    if (offset < 0) begin
      ctrl.place_pair(beats);
      ctrl.place_idle(-offset - 1);
      ctrl.place_beats(fill.beats);
    end else begin
      ctrl.place_beats(fill.beats);
      ctrl.place_idle(offset);
      ctrl.place_pair(beats);
    end
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_idle(5000.0, "request beside an install");
    ctrl.send_request(master_of(2), page | 20'd2, 1'b0, id);
    ctrl.wait_idle(5000.0, "request after an install");
    if (ctrl.fetch_total(line) != 1)
      ctrl.fail($sformatf("joins: line fetched %0d times with a request %0d link cycles from its Fill",
                          ctrl.fetch_total(line), offset));
    check_pvc_single_way(set, "joins");
  endtask

  // =========================================================================
  // flush: ordering, sweep coverage and stale entries
  // =========================================================================

  task automatic run_flush();
    int           id;
    int           flush_id;
    int           waiting[$];
    logic [19:0]  page;
    logic [31:0]  line;
    logic [127:0] value;
    int           fetched;
    watchdog_us = 800.0;
    bring_up();
    build_working_set(4, 8);
    warm_caches();

    // ordering behind a waiting miss
    page = {5'd9, 8'd180, 7'd5};
    fill_vector_line(2, page);
    line = line_address(group_base(2), page);
    ctrl.hold(line);
    repeat (4) begin
      ctrl.send_request(master_of(2), page, 1'b0, id);
      waiting.push_back(id);
    end
    ctrl.send_flush(2'b10, 3'd6, 20'h00abc, flush_id);
    repeat (4) send_warm_request(id);
    ctrl.send_flush(2'b01, 3'd3, 20'd0, id);
    link_cycles(150);
    if (ctrl.transactions[flush_id].answered) ctrl.fail("flush: answered while an older request waits");
    ctrl.release_hold(line);
    ctrl.wait_idle(20000.0, "flush ordering");

    // group flush, then at once a request to a covered page in set 255
    page = {5'd21, 8'd255, 7'd64};
    fill_vector_line(3, page);
    line = line_address(group_base(3), page);
    ctrl.send_request(master_of(3), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "flush set 255 warm-up");
    value = ctrl.memory.line(line);
    value[page[6:0]] = ~value[page[6:0]];
    ctrl.store_line(line, value);
    fetched = ctrl.fetch_total(line);
    ctrl.send_flush(2'b01, 3'd3, 20'd0, id);
    ctrl.send_request(master_of(3), page, 1'b1, id);
    ctrl.wait_idle(10000.0, "flush set 255 vector");
    if (ctrl.fetch_total(line) != fetched + 1)
      ctrl.fail("flush: request after a group flush hit the flushed protection line in set 255");

    page = {12'h3c3, 8'd255};
    map_page(6, page, 20'h0beef, 2'b11);
    ctrl.send_request(master_of(6), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "flush set 255 table warm-up");
    map_page(6, page, 20'h0beef, 2'b01);
    fetched = ctrl.fetch_total(second_of(6, page));
    ctrl.send_flush(2'b01, 3'd6, 20'd0, id);
    ctrl.send_request(master_of(6), page, 1'b1, id);
    ctrl.wait_idle(10000.0, "flush set 255 table");
    if (ctrl.fetch_total(second_of(6, page)) != fetched + 1)
      ctrl.fail("flush: request after a group flush hit the flushed IOTLB entry in set 255");

    // a table change flushed just as a fill arrives: requests after the
    // flush must see the new line however the install and flush meet
    for (int delay = 0; delay < 8; delay++) begin
      page = {5'(delay), 8'd160, 7'd0};
      fill_vector_line(1, page);
      line = line_address(group_base(1), page);
      ctrl.hold(line);
      ctrl.send_request(master_of(1), page | 20'd9, 1'b0, id);
      while (ctrl.fetch_total(line) == 0) link_cycles(1);
      ctrl.release_hold(line);
      while (ctrl.waiting_fills(line) != 0 || ctrl.current.size() != 0) link_cycles(1);
      link_cycles(delay);
      fill_vector_line(1, page);
      ctrl.send_flush(2'b10, 3'd1, page, id);
      for (int i = 0; i < 4; i++) ctrl.send_request(master_of(1), page | 20'(i * 33), 1'($urandom), id);
      ctrl.wait_idle(10000.0, "flush beside an install");
    end

    // several flushes behind one waiting miss; its entry must not install
    page = {5'd30, 8'd170, 7'd0};
    fill_vector_line(1, page);
    line = line_address(group_base(1), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(1), page | 20'd3, 1'b0, id);
    while (ctrl.fetch_total(line) == 0) link_cycles(1);
    fill_vector_line(1, page);
    ctrl.send_flush(2'b10, 3'd1, page, id);
    ctrl.send_flush(2'b01, 3'd1, 20'd0, id);
    ctrl.send_flush(2'b00, 3'd0, 20'd0, id);
    ctrl.send_flush(2'b11, 3'd0, 20'd0, id);
    link_cycles(300);
    ctrl.release_hold(line);
    ctrl.wait_idle(30000.0, "flushes behind a miss");
    for (int i = 0; i < 8; i++) ctrl.send_request(master_of(1), page | 20'(i * 13), 1'($urandom), id);
    ctrl.wait_idle(5000.0, "after flushes behind a miss");
    if (ctrl.fetch_total(line) != 2)
      ctrl.fail($sformatf("flush: line fetched %0d times, expected 2 (stale fill installed?)",
                          ctrl.fetch_total(line)));

    for (int variant = 0; variant < 2; variant++) request_behind_flush_on_miss(variant, 8'(171 + variant));
    request_after_stale_answer(8'd173);
    joined_pair_before_flush(8'd174);
  endtask

  // Flips the protection bit of a page in the controller's table
  task automatic rewrite_bit(int group, logic [19:0] page);
    logic [31:0]  line;
    logic [127:0] value;
    line  = line_address(group_base(group), page);
    value = ctrl.memory.line(line);
    value[page[6:0]] = ~value[page[6:0]];
    ctrl.store_line(line, value);
  endtask

  // A misses, the table is rewritten and flushed, and C follows the flush
  // while A's Fill is held (messages-v4, pipeline-v9). Variant 1 sends the
  // Flush once A's Fetch has left, so A's entry is stale and C must fetch
  // again. C's Fill is sent before A's, so a stale install of A's would
  // show in D. Variant 0 sends A, the Flush and C back to back (A at T, the
  // others about 3 and 6 core cycles later, pipeline-v5). A's entry may
  // then be allocated after the Flush left the queue and take C, and A's
  // Fetch reads the rewritten table.
  task automatic request_behind_flush_on_miss(int variant, logic [7:0] set);
    int                          id;
    logic [19:0]                 page;
    logic [31:0]                 line;
    controller_pkg::pending_fill first_fill;
    controller_pkg::pending_fill later_fill;
    int                          fetched;
    page = {5'd13, set, 7'd40};
    fill_vector_line(1, page);
    line = line_address(group_base(1), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(1), page, 1'b0, id);
    if (variant == 1) while (ctrl.fetch_total(line) == 0) link_cycles(1);
    rewrite_bit(1, page);
    ctrl.send_flush(2'b10, 3'd1, page, id);
    ctrl.send_request(master_of(1), page, 1'b1, id);
    take_held_fill(line, first_fill);
    link_cycles(60);
    if (variant == 1 && ctrl.fetch_total(line) != 2)
      ctrl.fail($sformatf("flush: request behind a flush on a stale miss fetched the line %0d times, expected 2",
                          ctrl.fetch_total(line)));
    later_fill = ctrl.take_fill(line);
    ctrl.release_hold(line);
    wait_quiet();
    if (later_fill != null) begin
      ctrl.place_beats(later_fill.beats);
      ctrl.place_idle(3);
    end
    ctrl.place_beats(first_fill.beats);
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_idle(5000.0, "request behind a flush on a waiting miss");
    fetched = ctrl.fetch_total(line);
    ctrl.send_request(master_of(1), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "request after both fills");
    if (ctrl.fetch_total(line) != fetched) ctrl.fail("flush: line not held after the fill of the request behind the flush");
    check_pvc_single_way(set, "flush");
  endtask

  // As above, but B is sent once A and the flush are answered (messages-v5)
  task automatic request_after_stale_answer(logic [7:0] set);
    int          id;
    logic [19:0] page;
    logic [31:0] line;
    page = {5'd14, set, 7'd41};
    fill_vector_line(1, page);
    line = line_address(group_base(1), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(1), page, 1'b0, id);
    while (ctrl.fetch_total(line) == 0) link_cycles(1);
    rewrite_bit(1, page);
    ctrl.send_flush(2'b10, 3'd1, page, id);
    link_cycles(20);
    ctrl.release_hold(line);
    ctrl.wait_idle(5000.0, "miss and flush");
    ctrl.send_request(master_of(1), page, 1'b1, id);
    ctrl.wait_idle(5000.0, "request after a stale answer");
    if (ctrl.fetch_total(line) != 2) ctrl.fail("flush: a stale entry installed its line");
  endtask

  // A and B to one line back to back, the Flush right behind them, then
  // the Fills (pipeline-v7). B reaches cycle 5 after the Flush has marked
  // A's entry stale, so it may fetch the line into an entry of its own.
  // Only such an entry installs, so C fetches the line only when B joined
  // A, and the line stays in one way. A chain one edge slower can bring A
  // to its allocation in the cycle of the Flush's pop or after it, and A's
  // entry is then not stale: it installs, B joins it and C hits, with the
  // line fetched once in all.
  task automatic joined_pair_before_flush(logic [7:0] set);
    int          id;
    int          fetched;
    logic [19:0] page;
    logic [31:0] line;
    page = {5'd15, set, 7'd0};
    fill_vector_line(1, page);
    line = line_address(group_base(1), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(1), page | 20'd3, 1'b0, id);
    ctrl.send_request(master_of(1), page | 20'd4, 1'b1, id);
    rewrite_bit(1, page | 20'd5);
    ctrl.send_flush(2'b10, 3'd1, page, id);
    link_cycles(60);
    fetched = ctrl.fetch_total(line);
    if (!(fetched inside {1, 2}))
      ctrl.fail($sformatf("flush: two requests to one line back to back fetched it %0d times", fetched));
    ctrl.release_hold(line);
    ctrl.wait_idle(5000.0, "pair before a flush");
    ctrl.send_request(master_of(1), page | 20'd5, 1'b0, id);
    ctrl.wait_idle(5000.0, "request after a stale pair");
    if (!(ctrl.fetch_total(line) == 2 || (fetched == 1 && ctrl.fetch_total(line) == 1)))
      ctrl.fail($sformatf("flush: line fetched %0d times after a pair fetched it %0d times (stale install?)",
                          ctrl.fetch_total(line), fetched));
    check_pvc_single_way(set, "flush");
  endtask

  // =========================================================================
  // fill_ecc: errors and failures in fill data
  // =========================================================================

  task automatic check_fetches(string what, logic [31:0] address, int low, int high);
    int count;
    count = ctrl.fetch_total(address);
    if (count < low || count > high)
      ctrl.fail($sformatf("fill_ecc: %s: %08h fetched %0d times, expected %0d to %0d", what, address, count,
                          low, high));
  endtask

  task automatic run_fill_ecc();
    int          id;
    logic [19:0] page;
    logic [31:0] line;
    logic [31:0] first;
    logic [31:0] second;
    int          numbers[$];
    watchdog_us = 600.0;
    bring_up();

    // single error in a line fill
    page = {5'd1, 8'd10, 7'd0};
    fill_vector_line(0, page);
    line = line_address(group_base(0), page);
    ctrl.plan_faults(line, '{FILL_SINGLE});
    ctrl.send_request(master_of(0), page | 20'd9, 1'b0, id);
    ctrl.wait_idle(5000.0, "line single error");
    check_fetches("line single error", line, 1, 1);

    // double error once, then clean
    page = {5'd1, 8'd11, 7'd0};
    fill_vector_line(0, page);
    line = line_address(group_base(0), page);
    ctrl.plan_faults(line, '{FILL_DOUBLE, FILL_CLEAN});
    ctrl.send_request(master_of(0), page | 20'd100, 1'b1, id);
    ctrl.wait_idle(5000.0, "line double error once");
    check_fetches("line double error once", line, 2, 2);
    foreach (ctrl.fetch_log[i]) if (ctrl.fetch_log[i].address == line) numbers.push_back(ctrl.fetch_log[i].number);
    if (numbers[0] == numbers[1]) ctrl.fail("fill_ecc: refetch reuses its fetch number");

    // double error three times: denied with reason 3, then a clean retry
    page = {5'd1, 8'd12, 7'd0};
    fill_vector_line(0, page);
    line = line_address(group_base(0), page);
    ctrl.plan_faults(line, '{FILL_DOUBLE, FILL_DOUBLE, FILL_DOUBLE});
    for (int i = 0; i < 3; i++) begin
      ctrl.send_request(master_of(0), page | 20'(i * 30), 1'b0, id);
      ctrl.force_answer(id, deny(REASON_ERROR));
    end
    ctrl.wait_idle(10000.0, "line double error three times");
    check_fetches("line double error three times", line, 3, 3);
    ctrl.send_request(master_of(0), page | 20'd1, 1'b0, id);
    ctrl.wait_idle(5000.0, "line after failed fills");
    check_fetches("line after failed fills", line, 4, 4);

    // memory read failure
    page = {5'd1, 8'd13, 7'd0};
    fill_vector_line(0, page);
    line = line_address(group_base(0), page);
    ctrl.plan_faults(line, '{FILL_STATUS, FILL_STATUS, FILL_STATUS});
    ctrl.send_request(master_of(0), page, 1'b0, id);
    ctrl.force_answer(id, deny(REASON_ERROR));
    ctrl.wait_idle(10000.0, "line read failure");
    check_fetches("line read failure", line, 1, 3);

    // table words: single errors at both levels
    page = 20'h12301;
    map_page(4, page, 20'h0f00d, 2'b11);
    first  = first_address(group_base(4), page);
    second = second_of(4, page);
    ctrl.plan_faults(first, '{FILL_SINGLE});
    ctrl.plan_faults(second, '{FILL_SINGLE});
    ctrl.send_request(master_of(4), page, 1'b1, id);
    ctrl.wait_idle(5000.0, "word single errors");
    check_fetches("first level single error", first, 1, 1);
    check_fetches("second level single error", second, 1, 1);

    // second level uncorrectable three times
    page = 20'h12402;
    map_page(4, page, 20'h0f00e, 2'b11);
    second = second_of(4, page);
    ctrl.plan_faults(second, '{FILL_DOUBLE, FILL_DOUBLE, FILL_DOUBLE});
    ctrl.send_request(master_of(4), page, 1'b0, id);
    ctrl.force_answer(id, deny(REASON_ERROR));
    ctrl.send_request(master_of(4), page, 1'b1, id);
    ctrl.force_answer(id, deny(REASON_ERROR));
    ctrl.wait_idle(10000.0, "second level double errors");
    check_fetches("second level double errors", second, 3, 3);

    // first level uncorrectable once
    page = 20'h56703;
    map_page(7, page, 20'h0aaaa, 2'b10);
    first = first_address(group_base(7), page);
    ctrl.plan_faults(first, '{FILL_DOUBLE});
    ctrl.send_request(master_of(7), page, 1'b1, id);
    ctrl.wait_idle(5000.0, "first level double error once");
    check_fetches("first level double error once", first, 2, 2);

    // first level read failure
    page = 20'h56804;
    map_page(7, page, 20'h0aaab, 2'b11);
    first = first_address(group_base(7), page);
    ctrl.plan_faults(first, '{FILL_STATUS, FILL_STATUS, FILL_STATUS});
    ctrl.send_request(master_of(7), page, 1'b0, id);
    ctrl.force_answer(id, deny(REASON_ERROR));
    ctrl.wait_idle(10000.0, "first level read failure");
    check_fetches("first level read failure", first, 1, 3);
    check_fetches("second level after a failed first level", second_of(7, page), 0, 0);

    // single errors in a busy stream
    build_working_set(4, 8);
    foreach (warm_lines[i]) ctrl.plan_faults(line_address(group_base(warm_line_group[i]), warm_lines[i]),
                                             '{FILL_SINGLE});
    foreach (warm_pages[i]) ctrl.plan_faults(second_of(warm_page_group[i], warm_pages[i]), '{FILL_SINGLE});
    warm_caches();
    repeat (200) send_warm_request(id);
    ctrl.wait_idle(20000.0, "stream with single errors");
  endtask

  // =========================================================================
  // array_ecc: injected errors in the arrays and the scrubber
  // =========================================================================

  localparam int REGISTER_SCRUB = 7'h02;
  localparam int REGISTER_ECC   = 7'h03;

  string pvc_slices[6] = '{"u_pvc.u_data_w0_s0", "u_pvc.u_data_w0_s1", "u_pvc.u_data_w0_s2",
                           "u_pvc.u_data_w1_s0", "u_pvc.u_data_w1_s1", "u_pvc.u_data_w1_s2"};
  string iotlb_ways[4] = '{"u_iotlb.u_way0", "u_iotlb.u_way1", "u_iotlb.u_way2", "u_iotlb.u_way3"};

  function automatic fault_pkg::macro_record model(string pattern);
    fault_pkg::macro_record record;
    record = fault_pkg::find(pattern);
    if (record == null) ctrl.fail($sformatf("bench: no single SRAM model instance matches %s", pattern));
    return record;
  endfunction

  // The way written last at a set, among the given models
  function automatic int last_written(fault_pkg::macro_record records[$], int address);
    int best;
    best = -1;
    foreach (records[i]) begin
      if (records[i].written[address] >= 0 &&
          (best < 0 || records[i].written[address] > records[best].written[address])) best = i;
    end
    return best;
  endfunction

  // A written word at an address that the other slices of its way leave
  // free, so no codeword spanning slices takes two errors
  function automatic int unused_written(fault_pkg::macro_record record, int used[$]);
    for (int a = 0; a < 256; a++) begin
      bit taken;
      taken = 1'b0;
      foreach (used[j]) if (used[j] == a) taken = 1'b1;
      if (record.written[a] >= 0 && !taken) return a;
    end
    return -1;
  endfunction

  // Address whose Fetch count shows a miss of the page
  function automatic logic [31:0] miss_address(int group, logic [19:0] page);
    return (group < 4) ? line_address(group_base(group), page) : second_of(group, page);
  endfunction

  // Two entries of one set in two ways, one of them made uncorrectable: the
  // other still hits, and the failed one is refetched into its own way.
  task automatic hit_beside_failed_way(fault_pkg::macro_record ways[$], int group, logic [19:0] page,
                                       logic [19:0] page_b, int set, string what);
    int id;
    int way;
    int fetched;
    if (group < 4) begin
      fill_vector_line(group, page);
      fill_vector_line(group, page_b);
    end else begin
      map_page(group, page, 20'h0c0de, 2'b11);
      map_page(group, page_b, 20'h0c0df, 2'b01);
    end
    way = -1;
    for (int attempt = 0; attempt < 8 && way < 0; attempt++) begin
      int way_a;
      ctrl.send_request(master_of(group), page, 1'b0, id);
      ctrl.wait_idle(5000.0, "two ways, first entry");
      way_a = last_written(ways, set);
      ctrl.send_request(master_of(group), page_b, 1'b0, id);
      ctrl.wait_idle(5000.0, "two ways, second entry");
      fetched = ctrl.fetch_total(miss_address(group, page));
      ctrl.send_request(master_of(group), page, 1'b0, id);
      ctrl.wait_idle(5000.0, "two ways, both resident");
      if (ctrl.fetch_total(miss_address(group, page)) == fetched) way = way_a;
    end
    if (way < 0) begin
      ctrl.fail($sformatf("array_ecc: two %s entries of one set never held together", what));
      return;
    end

    fault_pkg::inject(ways[way], set, 48'h3);
    link_cycles(2);
    fetched = ctrl.fetch_total(miss_address(group, page_b));
    for (int i = 0; i < 4; i++) ctrl.send_request(master_of(group), page_b | ((group < 4) ? 20'(i * 31) : 20'd0),
                                                  1'($urandom), id);
    ctrl.wait_idle(5000.0, "hit beside an uncorrectable way");
    if (ctrl.fetch_total(miss_address(group, page_b)) != fetched)
      ctrl.fail($sformatf("array_ecc: a %s hit beside an uncorrectable way was refetched", what));

    fetched = ctrl.fetch_total(miss_address(group, page));
    ctrl.send_request(master_of(group), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "failed way after the hit");
    if (ctrl.fetch_total(miss_address(group, page)) != fetched + 1)
      ctrl.fail($sformatf("array_ecc: uncorrectable %s entry not refetched", what));
    if (last_written(ways, set) != way)
      ctrl.fail($sformatf("array_ecc: refetched %s entry not installed into the failed way %0d", what, way));
  endtask

  task automatic run_array_ecc();
    fault_pkg::macro_record pvc_s0[$];
    fault_pkg::macro_record iotlb[$];
    fault_pkg::macro_record every[$];
    fault_pkg::macro_record tag;
    int                     id;
    int                     way;
    int                     fetched;
    int                     set;
    logic [19:0]            page;
    logic [19:0]            page_b;
    logic [31:0]            line;
    longint                 injected_at;
    int                     addresses[$];
    logic [47:0]            originals[$];
    logic [31:0]            count;
    longint                 limit;
    bit                     done;
    watchdog_us = 1200.0;
    bring_up();
    build_working_set(6, 8);
    warm_caches();

    pvc_s0.push_back(model(pvc_slices[0]));
    pvc_s0.push_back(model(pvc_slices[3]));
    foreach (iotlb_ways[i]) iotlb.push_back(model(iotlb_ways[i]));
    tag = model("u_pvc.u_tag");
    foreach (pvc_slices[i]) every.push_back(model(pvc_slices[i]));
    every.push_back(tag);
    foreach (iotlb[i]) every.push_back(iotlb[i]);
    if (ctrl.failed) return;

    // double error in a protection line: refetched into the way that failed
    page = warm_lines[0];
    line = line_address(group_base(warm_line_group[0]), page);
    set  = int'(page[14:7]);
    way  = last_written(pvc_s0, set);
    if (way < 0) ctrl.fail("array_ecc: no protection-vector way written for a warm line");
    fault_pkg::inject(pvc_s0[way], set, 48'h3);
    link_cycles(2);
    injected_at = $time;
    fetched = ctrl.fetch_total(line);
    ctrl.send_request(master_of(warm_line_group[0]), page | 20'd5, 1'b0, id);
    ctrl.wait_idle(5000.0, "vector double error");
    if (ctrl.fetch_total(line) != fetched + 1)
      ctrl.fail("array_ecc: uncorrectable protection-vector word not refetched");
    if (last_written(pvc_s0, set) != way || pvc_s0[way].written[set] < injected_at)
      ctrl.fail($sformatf("array_ecc: refetched protection line not installed into the failed way %0d", way));
    ctrl.send_request(master_of(warm_line_group[0]), page | 20'd6, 1'b0, id);
    ctrl.wait_idle(5000.0, "vector after refetch");
    if (ctrl.fetch_total(line) != fetched + 1) ctrl.fail("array_ecc: refetched protection line missed");

    // double error in an IOTLB word
    page = warm_pages[0];
    set  = int'(page[7:0]);
    way  = last_written(iotlb, set);
    fault_pkg::inject(iotlb[way], set, 48'h3);
    link_cycles(2);
    injected_at = $time;
    fetched = ctrl.fetch_total(second_of(warm_page_group[0], page));
    ctrl.send_request(master_of(warm_page_group[0]), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "IOTLB double error");
    if (ctrl.fetch_total(second_of(warm_page_group[0], page)) != fetched + 1)
      ctrl.fail("array_ecc: uncorrectable IOTLB word not refetched");
    if (last_written(iotlb, set) != way || iotlb[way].written[set] < injected_at)
      ctrl.fail($sformatf("array_ecc: refetched IOTLB entry not installed into the failed way %0d", way));

    // one way uncorrectable, another way hits
    hit_beside_failed_way(pvc_s0, 0, {5'd4, 8'd230, 7'd0}, {5'd9, 8'd230, 7'd0}, 230, "protection-vector");
    hit_beside_failed_way(iotlb, 5, {12'h3a1, 8'd240}, {12'h5c2, 8'd240}, 240, "IOTLB");
    upset_after_install(pvc_s0, {5'd5, 8'd245, 7'd0}, 245);

    // scrub pass with one single error in every array
    for (int i = 0; i < 8; i++) begin
      page   = {5'd11, 8'(232 + i), 7'd0};
      page_b = {5'd12, 8'(232 + i), 7'd0};
      fill_vector_line(2, page);
      fill_vector_line(3, page_b);
      ctrl.send_request(master_of(2), page, 1'b0, id);
      ctrl.send_request(master_of(3), page_b, 1'b0, id);
    end
    ctrl.wait_idle(10000.0, "second lines in eight sets");
    ctrl.spi_write(REGISTER_ECC, 32'hffff_ffff, SPI_OK);
    ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
    foreach (every[i]) begin
      int chosen;
      int used[$];
      used.delete();
      if (i < 6) foreach (addresses[j]) if (j / 3 == i / 3) used.push_back(addresses[j]);
      chosen = unused_written(every[i], used);
      if (chosen < 0) ctrl.fail($sformatf("array_ecc: no written word in %s to inject into", every[i].path));
      addresses.push_back(chosen);
      originals.push_back(every[i].word[chosen]);
      fault_pkg::inject(every[i], chosen, 48'h20);
    end
    ctrl.spi_write(REGISTER_SCRUB, 32'd2, SPI_OK);

    limit = $time + 400000;
    done  = 1'b0;
    while (!done) begin
      done = 1'b1;
      foreach (every[i]) if (every[i].word[addresses[i]] != originals[i]) done = 1'b0;
      if ($time > limit) begin
        foreach (every[i]) if (every[i].word[addresses[i]] != originals[i])
          $display("array_ecc: %s word %0d still %012h, was %012h", every[i].path, addresses[i],
                   every[i].word[addresses[i]], originals[i]);
        ctrl.fail("array_ecc: scrubbing left single errors uncorrected");
      end
      link_cycles(50);
    end
    ctrl.spi_read(REGISTER_ECC, count, SPI_OK);
    $display("array_ecc: ECC_COUNT %0d corrected, %0d uncorrectable", count[15:0], count[31:16]);
    if (count[15:0] < 16'(every.size()))
      ctrl.fail($sformatf("array_ecc: ECC_COUNT shows %0d corrected words, %0d were injected", count[15:0],
                          every.size()));
    repeat (100) send_warm_request(id);
    ctrl.wait_idle(10000.0, "after the scrub");

    // double errors in both halves of a tag word: answered from a refetch
    page = warm_lines[3];
    set  = int'(page[14:7]);
    fault_pkg::inject(tag, set, 48'h0000_c003);
    link_cycles(2);
    for (int i = 0; i < 3; i++) ctrl.send_request(master_of(warm_line_group[3]), page | 20'(i * 40), 1'b0, id);
    ctrl.wait_idle(5000.0, "tag double error");

    // a double error found by the scrubber is counted and its line dropped
    ctrl.spi_write(REGISTER_ECC, 32'd0, SPI_OK);
    page = warm_lines[2];
    line = line_address(group_base(warm_line_group[2]), page);
    set  = int'(page[14:7]);
    way  = last_written(pvc_s0, set);
    fault_pkg::inject(pvc_s0[way], set, 48'h11);
    limit = $time + 400000;
    count = '0;
    while (count[31:16] == 0) begin
      if ($time > limit) ctrl.fail("array_ecc: scrubbing did not count an uncorrectable protection-vector word");
      ctrl.spi_read(REGISTER_ECC, count, SPI_OK);
    end
    fetched = ctrl.fetch_total(line);
    ctrl.send_request(master_of(warm_line_group[2]), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "line after an uncorrectable scrub read");
    if (ctrl.fetch_total(line) != fetched + 1)
      ctrl.fail("array_ecc: line with an uncorrectable word still hit after scrubbing");

    scrub_finds_doubles(pvc_s0, iotlb, tag, warm_pages[5]);
  endtask

  // The way a line was just installed into turns uncorrectable while B to
  // the line is in flight (pipeline-v6). The line is fetched once more, back
  // into that way, and stays in one way.
  task automatic upset_after_install(fault_pkg::macro_record ways[$], logic [19:0] page, int set);
    int                          id;
    int                          way;
    logic [31:0]                 line;
    logic [31:0]                 beats;
    longint                      start;
    controller_pkg::pending_fill fill;
    fill_vector_line(0, page);
    line = line_address(group_base(0), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(0), page, 1'b0, id);
    take_held_fill(line, fill);
    ctrl.release_hold(line);
    wait_quiet();
    ctrl.claim_request(master_of(0), page | 20'd21, 1'b0, id, beats);
    start = $time;
    ctrl.place_beats(fill.beats);
    ctrl.place_idle(2);
    ctrl.place_pair(beats);
    way = -1;
    while (way < 0) begin
      foreach (ways[i]) if (ways[i].written[set] > start) way = i;
      if ($time > start + 3000) begin
        ctrl.fail("array_ecc: line not installed within 3000 ns of its Fill");
        return;
      end
      @(posedge core_clk);
    end
    fault_pkg::inject(ways[way], set, 48'h3);
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_idle(5000.0, "request beside an upset install");
    ctrl.send_request(master_of(0), page | 20'd22, 1'b0, id);
    ctrl.wait_idle(5000.0, "request after an upset install");
    if (ctrl.fetch_total(line) != 2)
      ctrl.fail($sformatf("array_ecc: line upset after its install fetched %0d times, expected 2",
                          ctrl.fetch_total(line)));
    if (last_written(ways, set) != way)
      ctrl.fail($sformatf("array_ecc: line upset after its install refetched into another way than %0d", way));
    check_pvc_single_way(set, "array_ecc");
  endtask

  // Double errors that only the scrubber finds, in a line of each
  // protection-vector way and in an IOTLB word: each way is written invalid
  // and counted.
  task automatic scrub_finds_doubles(fault_pkg::macro_record pvc_s0[$], fault_pkg::macro_record iotlb[$],
                                     fault_pkg::macro_record tag, logic [19:0] table_page);
    int          sets[2];
    int          tlb_set;
    int          tlb_way;
    logic [31:0] first_count;
    logic [31:0] last_count;
    longint      limit;
    sets    = '{236, 237};
    tlb_set = int'(table_page[7:0]);
    tlb_way = last_written(iotlb, tlb_set);
    foreach (sets[w]) if (!tag.word[sets[w]][14 * w])
      ctrl.fail($sformatf("array_ecc: protection-vector way %0d of set %0d not valid before the scrub test", w, sets[w]));
    if (tlb_way < 0 || !iotlb[tlb_way].word[tlb_set][0])
      ctrl.fail($sformatf("array_ecc: no valid IOTLB way in set %0d before the scrub test", tlb_set));
    if (ctrl.failed) return;

    // the read clears what earlier tests left
    ctrl.spi_read(REGISTER_ECC, first_count, SPI_OK);
    foreach (sets[w]) fault_pkg::inject(pvc_s0[w], sets[w], 48'h11);
    fault_pkg::inject(iotlb[tlb_way], tlb_set, 48'h6);
    limit = $time + 400000;
    while (tag.word[sets[0]][0] || tag.word[sets[1]][14] || iotlb[tlb_way].word[tlb_set][0] ||
           iotlb[tlb_way].written[tlb_set] < limit - 400000) begin
      if ($time > limit) begin
        ctrl.fail("array_ecc: scrubbing left a way with a double error valid");
        return;
      end
      link_cycles(50);
    end
    ctrl.spi_read(REGISTER_ECC, last_count, SPI_OK);
    if (last_count[31:16] < 16'd3)
      ctrl.fail($sformatf("array_ecc: ECC_COUNT counted %0d uncorrectable words for 3 found by scrubbing",
                          last_count[31:16]));
  endtask

  // =========================================================================
  // spi: every register at the fastest SPI clock
  // =========================================================================

  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] unused;
    logic [7:0]  status;
    logic [63:0] miso;
    int          id;
    // The spi run goes on into read_clear.
    watchdog_us = 3000.0;
    bring_up();
    link_cycles(20);

    // always readable
    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);

    // core registers
    ctrl.spi_check(REGISTER_SCRUB, 32'hffff_ffff, 32'h0020_0000);
    ctrl.spi_write(REGISTER_SCRUB, 32'h00a5_5a3c, SPI_OK);
    ctrl.spi_check(REGISTER_SCRUB, 32'hffff_ffff, 32'h00a5_5a3c);
    ctrl.spi_write(REGISTER_SCRUB, 32'h8000_0001, SPI_OK);
    ctrl.spi_check(REGISTER_SCRUB, 32'hffff_ffff, 32'h8000_0001);
    ctrl.spi_write(REGISTER_ECC, 32'h1234_5678, SPI_OK);
    ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
    ctrl.spi_write(7'h04, 32'hffff_ffff, SPI_OK);
    ctrl.spi_check(7'h04, 32'h0000_ffff, 32'd0);
    for (int m = 0; m < 16; m++) ctrl.spi_write(7'h10 + 7'(m), 32'hffff_fff0 | 32'(m ^ 5), SPI_OK);
    for (int m = 0; m < 16; m++) ctrl.spi_check(7'h10 + 7'(m), 32'h0000_000f, 32'(m ^ 5));
    for (int g = 0; g < 8; g++) ctrl.spi_write(7'h20 + 7'(g), {g[0], 11'h7ff, 20'h9c3a1 ^ 20'(g * 'h1111)}, SPI_OK);
    for (int g = 0; g < 8; g++) ctrl.spi_check(7'h20 + 7'(g), 32'h800f_ffff, {g[0], 11'h0, 20'h9c3a1 ^ 20'(g * 'h1111)});

    // addresses without a register
    ctrl.spi_read(7'h05, data, SPI_BAD);
    ctrl.spi_read(7'h0f, data, SPI_BAD);
    ctrl.spi_read(7'h28, data, SPI_BAD);
    ctrl.spi_read(7'h7f, data, SPI_BAD);
    ctrl.spi_write(7'h06, 32'h1, SPI_BAD);
    ctrl.spi_write(7'h2f, 32'h1, SPI_BAD);

    // writes to ID and STATUS are ignored
    ctrl.spi_write(7'h00, 32'h0, SPI_OK);
    ctrl.spi_write(7'h01, 32'hffff_ffff, SPI_OK);
    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);

    // a frame cut short has no effect; one without its status byte does
    ctrl.spi_select();
    ctrl.spi_shift(64'({8'h15, 16'hffff}), 24, miso);
    ctrl.spi_deselect();
    ctrl.spi_check(7'h15, 32'h0000_000f, 32'(5 ^ 5));
    ctrl.spi_select();
    ctrl.spi_shift(64'({8'h15, 32'h0000_000b}), 40, miso);
    ctrl.spi_deselect();
    ctrl.spi_check(7'h15, 32'h0000_000f, 32'h0000_000b);

    // a write frame twice its length, with the status byte ignored
    ctrl.spi_select();
    ctrl.spi_shift({8'h16, 32'h0000_0006, 24'hffffff}, 64, miso);
    ctrl.spi_shift(64'hffff_ffff, 32, miso);
    ctrl.spi_deselect();
    ctrl.spi_check(7'h16, 32'h0000_000f, 32'h0000_0006);

    // the core in reset answers 01h, the link side still answers
    configure_groups();
    ctrl.auto_start = 1'b0;
    ctrl.assert_core_reset();
    #300;
    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
    ctrl.spi_check(7'h01, 32'h0000_0003, 32'h0000_0000);
    ctrl.spi_read(7'h13, data, SPI_IN_RESET);
    ctrl.spi_read(REGISTER_SCRUB, data, SPI_IN_RESET);
    ctrl.spi_access(1'b0, 7'h22, 32'h0000_0123, unused, status);
    if (status != SPI_IN_RESET) ctrl.fail($sformatf("spi: write to GROUP2 in core reset gave status %02h", status));
    ctrl.spi_read(7'h7e, data, SPI_BAD);
    ctrl.spi_write(7'h08, 32'h1, SPI_BAD);
    ctrl.core_rst_n = 1'b1;
    ctrl.wait_ready(20000.0);

    // reset values, link closed until Start
    ctrl.spi_check(7'h01, 32'h0000_0007, 32'h0000_0003);
    ctrl.spi_check(7'h13, 32'hffff_ffff, 32'd0);
    ctrl.spi_check(7'h22, 32'hffff_ffff, 32'd0);
    ctrl.spi_check(REGISTER_SCRUB, 32'hffff_ffff, 32'h0020_0000);
    ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
    ctrl.spi_check(7'h04, 32'hffff_ffff, 32'd0);
    ctrl.open_link(ctrl.last_epoch);
    link_cycles(20);
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);

    // a core reset inside a read of a core register
    ctrl.spi_select();
    ctrl.spi_shift(64'(8'h93), 8, miso);
    ctrl.assert_core_reset();
    ctrl.spi_shift(64'd0, 48, miso);
    ctrl.spi_deselect();
    if (!(miso[7:0] inside {SPI_OK, SPI_IN_RESET}))
      ctrl.fail($sformatf("spi: read cut by a core reset gave status %02h", miso[7:0]));
    if (miso[7:0] != SPI_OK && miso[39:8] != 0)
      ctrl.fail($sformatf("spi: read cut by a core reset gave data %08h with status %02h", miso[39:8], miso[7:0]));
    #(RESET_NS);
    ctrl.core_rst_n = 1'b1;
    ctrl.wait_ready(20000.0);
    ctrl.open_link(ctrl.last_epoch);

    // cleared group table denies every master
    for (int m = 0; m < 4; m++) ctrl.send_request(4'(m * 5), 20'($urandom), 1'b0, id);
    ctrl.wait_idle(5000.0, "requests after core reset");

    status_across_core_reset();
  endtask

  // STATUS read across a core reset
  // The answer queue's hold, both state bits and the SPI clock each cross a
  // chain of two or three edges, drawn anew in every read. The link closes
  // at the edge after the hold is seen, and the state filter takes the new
  // state one edge after its second agreeing sample. With every chain at
  // two edges the reads go 00h, 03h, 07h with 03h at offset 0 alone. One
  // more edge on the hold moves the close one cycle later, one more on a
  // state bit the new state, and one more on the SPI clock the sample. So
  // offsets up to -2 must read 00h, offsets from +2 07h, offset -1 00h or
  // 03h, offset 0 any of the three and offset +1 03h or 07h.
  task automatic status_across_core_reset();
    logic [31:0] values[$];
    logic [31:0] data;
    logic [7:0]  status;
    string       text;
    int          offset;
    ctrl.auto_start = 1'b1;
    link_cycles(20);
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
    for (offset = -3; offset <= 3; offset++) begin
      status_beside_core_reset(offset, data, status);
      if (status != SPI_OK) ctrl.fail($sformatf("spi: STATUS read across a core reset gave status %02h", status));
      values.push_back(data);
      ctrl.wait_ready(20000.0);
      link_cycles(20);
    end

    text = "";
    foreach (values[i]) text = {text, $sformatf(" %02h", values[i])};
    $display("spi: STATUS with the core reset 3 link cycles before to 3 after the command's end:%s", text);
    foreach (values[i]) begin
      offset = i - 3;
      if (!(values[i] inside {32'h0, 32'h3, 32'h7}))
        ctrl.fail($sformatf("spi: STATUS %02h across a core reset, a state that the core never had", values[i]));
      if ((offset <= -2 && values[i] != 32'h0) || (offset >= 2 && values[i] != 32'h7)
          || (offset == -1 && values[i] == 32'h7) || (offset == 1 && values[i] == 32'h0))
        ctrl.fail($sformatf("spi: STATUS %02h with the core reset %0d link cycles after the command's end",
                            values[i], offset));
    end
  endtask

  // The last command bit rises 2 ns after a link clock edge, and core_rst_n
  // falls 'offset' link cycles after that edge, 4 ns into the cycle
  task automatic status_beside_core_reset(int offset, output logic [31:0] data, output logic [7:0] status);
    logic [63:0] miso;
    logic [63:0] rest;
    ctrl.spi_select();
    ctrl.spi_shift(64'(8'h81 >> 1), 7, miso);
    ctrl.spi_mosi = 1'b1;
    @(posedge link_in_clk);
    fork
      begin
        #(44.0 + 10.0 * real'(offset));
        ctrl.assert_core_reset();
        #(RESET_NS);
        ctrl.core_rst_n = 1'b1;
      end
      begin
        #42.0;
        ctrl.spi_sck = 1'b1;
        if (spi_miso !== 1'b0) ctrl.fail("spi: MISO not 0 in the command byte of a STATUS read");
        #40.0;
        ctrl.spi_sck = 1'b0;
        #5.0;
        ctrl.miso_early       = spi_miso;
        ctrl.miso_early_valid = 1'b1;
        ctrl.spi_shift(64'd0, 48, rest);
      end
    join
    ctrl.spi_deselect();
    if (rest[47:40] != 0) ctrl.fail($sformatf("spi: MISO %02h in the dummy byte of a STATUS read", rest[47:40]));
    data   = rest[39:8];
    status = rest[7:0];
  endtask

  // =========================================================================
  // read_clear: error counters cleared by their reads
  // =========================================================================

  error_counters          counters = new();
  fault_pkg::macro_record tlb_models[$];
  longint                 injected_at;
  int                     injected_ways[$];
  int                     injected_sets[$];

  // Single errors in 'singles' IOTLB words and double errors in 'doubles'
  // more, one codeword each, starting at a random word
  task automatic inject_tlb_errors(int singles, int doubles);
    int first;
    first = $urandom_range(1023, 0);
    injected_ways.delete();
    injected_sets.delete();
    injected_at = $time;
    for (int i = 0; i < singles + doubles; i++) begin
      int word;
      word = (first + i) % 1024;
      injected_ways.push_back(word % 4);
      injected_sets.push_back(word / 4);
      fault_pkg::inject(tlb_models[word % 4], word / 4, (i < singles) ? 48'h20 : 48'h5000);
    end
    counters.ecc_edge(COUNTER_KEEP, singles, doubles);
  endtask

  // Every injected word has been rewritten by the scrubber
  function automatic bit tlb_scrubbed();
    foreach (injected_ways[i]) if (tlb_models[injected_ways[i]].written[injected_sets[i]] <= injected_at) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_scrubbed(string what);
    longint limit;
    limit = $time + 100000;
    while (!tlb_scrubbed()) begin
      if ($time > limit) ctrl.fail($sformatf("read_clear: %s: injected IOTLB errors not scrubbed in 100 us", what));
      if (ctrl.failed) return;
      link_cycles(20);
    end
    link_cycles(20);
  endtask

  // A full read of ECC_COUNT against what was counted and not yet read
  task automatic read_errors(string what, output logic [31:0] value);
    string problem;
    ctrl.spi_read(REGISTER_ECC, value, SPI_OK);
    problem = counters.take_ecc(value);
    if (problem != "") ctrl.fail($sformatf("read_clear: %s: %s", what, problem));
  endtask

  task automatic expect_left(string what);
    logic [31:0] value;
    logic [31:0] expected;
    expected = counters.ecc_value();
    ctrl.spi_read(REGISTER_ECC, value, SPI_OK);
    if (value != expected)
      ctrl.fail($sformatf("read_clear: %s: ECC_COUNT %08h, expected %08h", what, value, expected));
    counters.ecc_edge(COUNTER_READ, 0, 0);
  endtask

  function automatic bit is_prefix(logic [31:0] data, logic [31:0] value);
    for (int bits = 0; bits <= 32; bits++) begin
      logic [31:0] mask;
      mask = (bits == 0) ? 32'd0 : ~32'd0 << (32 - bits);
      if (data == (value & mask)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A read frame of 03h whose last command bit rises 2 ns after a link
  // clock edge, with a reset of one domain 'offset' ns after that bit
  task automatic read_beside_reset(bit core, int offset, output logic [31:0] data, output logic [7:0] status);
    logic [63:0] miso;
    logic [63:0] rest;
    ctrl.spi_select();
    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT} >> 1), 7, miso);
    ctrl.spi_mosi = REGISTER_ECC_COUNT[0];
    @(posedge link_in_clk);
    fork
      begin
        #(42.0 + real'(offset));
        if (core) ctrl.assert_core_reset();
        else ctrl.assert_link_reset();
        #(RESET_NS);
        if (core) ctrl.core_rst_n = 1'b1;
        else ctrl.link_rst_n = 1'b1;
      end
      begin
        #42.0;
        ctrl.spi_sck = 1'b1;
        #40.0;
        ctrl.spi_sck = 1'b0;
        #5.0;
        ctrl.miso_early       = spi_miso;
        ctrl.miso_early_valid = 1'b1;
        ctrl.spi_shift(64'd0, 48, rest);
      end
    join
    ctrl.spi_deselect();
    if (rest[47:40] != 0) ctrl.fail($sformatf("read_clear: MISO %02h in the dummy byte", rest[47:40]));
    data   = rest[39:8];
    status = rest[7:0];
    ctrl.wait_ready(20000.0);
    link_cycles(20);
  endtask

  task automatic run_read_clear();
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] miso;
    logic [7:0]  status;
    int          reads;
    int          partial;
    int          link_offsets[$];
    int          core_offsets[$];
    int          first_cleared;
    string       text;
    watchdog_us = 1500.0;
    bring_up();
    link_cycles(20);
    foreach (iotlb_ways[i]) tlb_models.push_back(model(iotlb_ways[i]));
    if (ctrl.failed) return;

    ctrl.spi_check(REGISTER_UPSET_COUNT, 32'hffff_ffff, 32'd0);
    ctrl.spi_write(REGISTER_ECC, 32'd0, SPI_OK);
    ctrl.spi_write(REGISTER_SCRUB, 32'd0, SPI_OK);

    // Reads back to back while the scrubber counts an error every second
    // core cycle, each round starting 2.9 ns later against the core clock,
    // so that counts land before, at and after the edges that clear
    reads   = 0;
    partial = 0;
    for (int round = 0; round < 6; round++) begin
      inject_tlb_errors(1000, 24);
      #(2.9 * real'(round));
      while (!tlb_scrubbed()) begin
        read_errors($sformatf("round %0d, read %0d", round, reads), value);
        reads++;
        if (value != 0 && !tlb_scrubbed()) partial++;
        if (ctrl.failed) return;
      end
      link_cycles(20);
      expect_left($sformatf("round %0d, after the scrub", round));
      expect_left($sformatf("round %0d, read after the last", round));
    end
    $display("read_clear: %0d reads during counting, %0d of them with part of the count", reads, partial);
    if (partial < 6) ctrl.fail($sformatf("read_clear: only %0d reads returned part of a count", partial));

    // a write still clears
    inject_tlb_errors(7, 2);
    wait_scrubbed("before a write");
    ctrl.spi_write(REGISTER_ECC, 32'h0000_0005, SPI_OK);
    counters.ecc_edge(COUNTER_WRITE, 0, 0);
    expect_left("after a write");

    // cut after byte 0: cleared, nothing returned
    inject_tlb_errors(5, 3);
    wait_scrubbed("before a cut frame");
    ctrl.spi_select();
    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT}), 8, miso);
    ctrl.spi_deselect();
    counters.ecc_edge(COUNTER_READ, 0, 0);
    expect_left("after a read cut after its command byte");

    // cut after byte 3: cleared, bits 31:16 returned
    inject_tlb_errors(6, 2);
    wait_scrubbed("before a cut frame");
    value = counters.ecc_value();
    ctrl.spi_select();
    ctrl.spi_shift(64'({1'b1, REGISTER_ECC_COUNT, 24'd0}), 32, miso);
    ctrl.spi_deselect();
    if (miso[23:0] != {8'd0, value[31:16]})
      ctrl.fail($sformatf("read_clear: read cut after byte 3 gave %06h, expected %06h", miso[23:0],
                          {8'd0, value[31:16]}));
    counters.ecc_edge(COUNTER_READ, 0, 0);
    expect_left("after a read cut after byte 3");

    // Link reset swept across a read frame: status 00h, zeros or a prefix
    // of the value, and the count kept until the core took the read and
    // cleared after it
    link_offsets  = '{-30, 0, 30, 60, 80, 100, 120, 140, 160, 200, 300, 700, 1200, 1900, 2600, 3100};
    first_cleared = -1;
    text          = "";
    foreach (link_offsets[i]) begin
      if (counters.ecc_value() == 0) begin
        inject_tlb_errors(37, 5);
        wait_scrubbed("before a link reset");
      end
      value = counters.ecc_value();
      read_beside_reset(1'b0, link_offsets[i], data, status);
      if (status != SPI_OK)
        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read: status %02h", link_offsets[i], status));
      if (!is_prefix(data, value))
        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read: data %08h is no prefix of %08h",
                            link_offsets[i], data, value));
      ctrl.spi_read(REGISTER_ECC, data, SPI_OK);
      if (data == 0) begin
        if (first_cleared < 0) first_cleared = i;
        counters.ecc_edge(COUNTER_READ, 0, 0);
      end else if (data == value) begin
        if (first_cleared >= 0)
          ctrl.fail($sformatf("read_clear: link reset %0d ns into a read kept the count, one at %0d ns cleared it",
                              link_offsets[i], link_offsets[first_cleared]));
        counters.ecc_edge(COUNTER_READ, 0, 0);
      end else begin
        ctrl.fail($sformatf("read_clear: link reset %0d ns into a read left %08h of %08h", link_offsets[i], data,
                            value));
      end
      text = {text, $sformatf(" %0d:%s", link_offsets[i], (data == 0) ? string'("cleared") : string'("kept"))};
      if (ctrl.failed) return;
    end
    $display("read_clear: link reset ns after the command:%s", text);
    if (first_cleared <= 0) ctrl.fail("read_clear: the link reset sweep does not span the read being taken");

    // core reset inside a read frame: both counts zero, status 01h with
    // zero data or the whole value with 00h
    core_offsets = '{0, 60, 100, 140, 200, 1000, 2500};
    text         = "";
    foreach (core_offsets[i]) begin
      inject_tlb_errors(21, 4);
      wait_scrubbed("before a core reset");
      value = counters.ecc_value();
      read_beside_reset(1'b1, core_offsets[i], data, status);
      if (!((status == SPI_IN_RESET && data == 0) || (status == SPI_OK && data == value)))
        ctrl.fail($sformatf("read_clear: core reset %0d ns into a read of %08h gave %08h with status %02h",
                            core_offsets[i], value, data, status));
      counters.clear();
      ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
      ctrl.spi_check(REGISTER_UPSET_COUNT, 32'hffff_ffff, 32'd0);
      ctrl.spi_write(REGISTER_SCRUB, 32'd0, SPI_OK);
      text = {text, $sformatf(" %0d:%02h", core_offsets[i], status)};
      if (ctrl.failed) return;
    end
    $display("read_clear: core reset ns after the command, status:%s", text);

    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
  endtask

  // =========================================================================
  // core_reset: core reset alone in mid-traffic
  // =========================================================================

  // Fill for a Fetch from before the reset, carrying another line's data
  task automatic send_stale_fill(logic [31:0] address);
    controller_pkg::pending_fill stale;
    controller_pkg::link_message message;
    logic [127:0]                line;
    logic [143:0]                field;
    stale = null;
    foreach (ctrl.voided_fills[i]) if (ctrl.voided_fills[i].address == address) stale = ctrl.voided_fills[i];
    if (stale == null) begin
      ctrl.fail($sformatf("bench: no Fetch of %08h from before the reset", address));
      return;
    end
    line  = ~ctrl.memory.line(address);
    field = {ecc72_encode(line[127:64]), ecc72_encode(line[63:0])};
    message = new();
    message.id    = -1;
    message.beats.push_back(stale.beats[0]);
    for (int k = 0; k < 9; k++) message.beats.push_back(field[16 * k +: 16]);
    ctrl.start_queue.push_back(message);
  endtask

  task automatic run_core_reset();
    int          id;
    int          ids[$];
    logic [19:0] page_l;
    logic [19:0] page_m;
    logic [31:0] line_l;
    logic [31:0] line_m;
    int          fetched;
    int          waiting;
    int          answered;
    watchdog_us = 1200.0;
    bring_up();
    build_working_set(4, 8);
    warm_caches();

    // joins on one line, a stale miss and requests queued behind a sweep
    page_l = {5'd7, 8'd150, 7'd0};
    page_m = {5'd8, 8'd151, 7'd0};
    fill_vector_line(0, page_l);
    fill_vector_line(1, page_m);
    line_l = line_address(group_base(0), page_l);
    line_m = line_address(group_base(1), page_m);
    ctrl.hold(line_l);
    ctrl.hold(line_m);
    for (int i = 0; i < 20; i++) ctrl.send_request(master_of(0), page_l | 20'(i * 6), 1'($urandom), id);
    ctrl.send_request(master_of(1), page_m, 1'b0, id);
    while (ctrl.fetch_total(line_l) == 0 || ctrl.fetch_total(line_m) == 0) link_cycles(1);
    ctrl.send_flush(2'b01, 3'd2, 20'd0, id);
    repeat (8) send_warm_request(id);
    link_cycles(30);
    ctrl.release_hold(line_l);
    while (ctrl.waiting_fills(line_l) != 0 || ctrl.current.size() != 0) link_cycles(1);
    answered = ctrl.answers;
    link_cycles(16);

    // reset, and an access in the first link cycle after it ends
    ctrl.auto_start = 1'b0;
    ctrl.transmit_enable = 1'b0;
    waiting = ctrl.outstanding.size();
    $display("core_reset: %0d answers from the line's fill before the reset", ctrl.answers - answered);
    answered = ctrl.answers;
    ctrl.assert_core_reset();
    #(RESET_NS);
    @(posedge link_in_clk);
    #1.0;
    ctrl.raw_beats.push_back({1'b1, request_beat_of(5'd3, 4'd0, 20'h01234)});
    ctrl.raw_beats.push_back({1'b1, 16'h1234});
    #2.0;
    ctrl.core_rst_n = 1'b1;
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_ready(20000.0);
    $display("core_reset: %0d requests and flushes outstanding at the reset, %0d answered after it",
             waiting, ctrl.answers - answered);

    // stale fill before Start, then a closed link for a while
    send_stale_fill(line_m);
    link_cycles(100);
    ctrl.release_hold(line_m);
    ctrl.open_link(ctrl.last_epoch);

    // the group table was cleared
    for (int i = 0; i < 4; i++) ctrl.send_request(4'($urandom), 20'($urandom), 1'b0, id);
    ctrl.wait_idle(5000.0, "requests after core reset");
    configure_groups();

    fetched = ctrl.fetch_total(line_m);
    ctrl.send_request(master_of(1), page_m, 1'b0, id);
    ctrl.send_request(master_of(0), page_l, 1'b0, id);
    ctrl.wait_idle(5000.0, "line with a stale fill");
    if (ctrl.fetch_total(line_m) != fetched + 1) ctrl.fail("core_reset: line of the stale fill not fetched again");
    repeat (300) send_warm_request(id);
    ctrl.wait_idle(20000.0, "traffic after core reset");

    flush_queued_at_core_reset();
    old_start_after_core_reset();
    answer_queue_reset_sweep();
    reset_crossing_sweep(1'b1);
  endtask

  // Reset-domain crossings
  // The second reset pin falls at a time relative to the first one's
  // 300 ns, nested, with overlaps of 5 ns, 1 ns and 1 ps, and with gaps
  // that end inside the first reset's handshake. Every queue is busy when
  // the first pin falls: requests, hits and misses, Fills and Answers in
  // flight, and a read of SCRUB_INTERVAL in the register bridge, sent by a
  // frame cut after its command byte. A reset voids what it meets, the
  // next access through the bridge must succeed, and a whole credit window
  // is answered after Start. Both pins low for 5 ns or more must restart
  // the epoch at 1, no overlap must keep it, and a shorter overlap may do
  // either (the controller checks the epoch).
  task automatic reset_crossing_sweep(bit core_first);
    real         second_at[6] = '{100.0, 295.0, 299.0, 299.999, 302.0, 450.0};
    real         overlap;
    logic [19:0] page;
    logic [63:0] miso;
    string       text;
    int          id;
    ctrl.auto_start = 1'b1;
    text = "";
    foreach (second_at[trial]) begin
      // master 15 in group 7, whose reset value checks a vector at page 0
      ctrl.spi_write(7'h1f, 32'h0000_000f, SPI_OK);
      ctrl.fill_delay_min = 2;
      ctrl.fill_delay_max = 8;
      for (int i = 0; i < 24; i++) begin
        page = 20'($urandom);
        if (i % 3 == 0) begin
          ctrl.store_line(line_address(20'd0, page), {$urandom, $urandom, $urandom, $urandom});
          ctrl.send_request(4'd15, page, 1'($urandom), id);
        end else begin
          ctrl.send_request(4'($urandom_range(14, 0)), page, 1'($urandom), id);
        end
      end
      link_cycles(12);
      ctrl.spi_select();
      ctrl.spi_shift(64'({1'b1, REGISTER_SCRUB[6:0]}), 8, miso);
      fork
        begin
          #(20.0 + 3.0 * real'(trial));
          if (core_first) ctrl.assert_core_reset();
          else ctrl.assert_link_reset();
          #300.0;
          if (core_first) ctrl.core_rst_n = 1'b1;
          else ctrl.link_rst_n = 1'b1;
        end
        begin
          #(20.0 + 3.0 * real'(trial) + second_at[trial]);
          if (core_first) ctrl.assert_link_reset();
          else ctrl.assert_core_reset();
          #120.0;
          if (core_first) ctrl.link_rst_n = 1'b1;
          else ctrl.core_rst_n = 1'b1;
        end
        ctrl.spi_deselect();
      join
      ctrl.wait_ready(20000.0);
      overlap = (second_at[trial] < 300.0) ? 300.0 - second_at[trial] : 0.0;
      if (overlap > 120.0) overlap = 120.0;
      text = {text, $sformatf(" %0.3f:%s", overlap, ctrl.epoch_cleared ? "cleared" : "kept")};
      ctrl.fill_delay_min = 20;
      ctrl.fill_delay_max = 20;
      link_cycles(10);
      for (int i = 0; i < 32; i++) ctrl.send_request(4'($urandom_range(15, 0)), 20'($urandom), 1'($urandom), id);
      ctrl.wait_idle(10000.0, "credit window after both resets");
    end
    ctrl.spi_check(REGISTER_SCRUB, 32'hffff_ffff, 32'h0020_0000);
    $display("%s: both pins low (ns) and the epoch:%s", test_name, text);
  endtask

  task automatic core_reset_pulse();
    ctrl.assert_core_reset();
    #(RESET_NS);
    ctrl.core_rst_n = 1'b1;
  endtask

  // The outbound link must be quiet from the seventh link clock edge at or
  // after the fall of core_rst_n until the next Ready
  task automatic check_outbound_quiet(int cycles);
    @(posedge link_in_clk);
    repeat (6) @(posedge link_in_clk);
    repeat (cycles) begin
      #(8.0);
      if (link_out_valid === 1'b1 && ctrl.expect_ready)
        ctrl.fail("core_reset: link_out_valid high from the seventh link clock edge after the core reset");
      @(posedge link_in_clk);
    end
  endtask

  // A page flush still queued behind an unanswered flush when the core is
  // reset, after the line it revokes was installed (messages-v8)
  task automatic flush_queued_at_core_reset();
    int           id;
    int           first_flush;
    int           later_flush;
    int           fetched;
    logic [19:0]  page;
    logic [19:0]  blocker;
    logic [31:0]  line;
    logic [31:0]  blocker_line;
    logic [127:0] value;
    blocker = {5'd3, 8'd152, 7'd0};
    page    = {5'd4, 8'd153, 7'd17};
    fill_vector_line(0, blocker);
    fill_vector_line(1, page);
    blocker_line = line_address(group_base(0), blocker);
    line         = line_address(group_base(1), page);
    ctrl.hold(blocker_line);
    ctrl.send_request(master_of(0), blocker, 1'b0, id);
    ctrl.send_flush(2'b01, 3'd3, 20'd0, first_flush);
    ctrl.send_request(4'd1, page, 1'b0, id);
    ctrl.wait_answer(id, 10000.0);
    fetched = ctrl.fetch_total(line);

    value = ctrl.memory.line(line);
    value[page[6:0]] = ~value[page[6:0]];
    ctrl.store_line(line, value);
    ctrl.send_flush(2'b10, 3'd1, page, later_flush);
    while (ctrl.transactions[later_flush].sent_time < 0) link_cycles(1);
    link_cycles(20);
    if (ctrl.transactions[first_flush].answered)
      ctrl.fail("core_reset: group flush answered before an older request");

    ctrl.auto_start = 1'b1;
    core_reset_pulse();
    ctrl.wait_ready(20000.0);
    ctrl.release_hold(blocker_line);
    ctrl.spi_write(7'h21, {12'd0, group_base(1)}, SPI_OK);
    ctrl.spi_write(7'h11, 32'h9, SPI_OK);
    ctrl.send_request(4'd1, page, 1'b0, id);
    ctrl.wait_idle(5000.0, "request after a flush queued at the reset");
    if (ctrl.fetch_total(line) != fetched + 1)
      ctrl.fail("core_reset: line revoked by a flush queued at the reset hit after Ready");
  endtask

  // Start for the Ready before a core reset, sent all through the
  // initialization and again after the next Ready (messages-v1 to v3). The
  // bench cannot see where initialization ends, so the Start is repeated.
  task automatic old_start_after_core_reset();
    logic [7:0]  old_epoch;
    logic [15:0] start;
    int          answers;
    int          id;
    ctrl.auto_start = 1'b0;
    old_epoch = ctrl.last_epoch;
    start     = {2'b10, 6'd0, old_epoch};
    wait_quiet();
    answers = ctrl.answers;
    core_reset_pulse();
    while (ctrl.ready_count <= ctrl.ready_count_at_reset) begin
      ctrl.place_beats('{start, 16'd0, request_beat_of(5'd1, 4'd1, 20'h01000), 16'h1000});
      ctrl.place_idle(1);
      wait_placed();
    end
    ctrl.place_beats('{start, 16'd0});
    for (int i = 0; i < 4; i++) ctrl.place_beats('{request_beat_of(5'(i), 4'(i), 20'h01000), 16'h1000});
    ctrl.place_idle(2);
    wait_placed();
    link_cycles(100);
    if (ctrl.answers != answers)
      ctrl.fail("core_reset: requests behind a Start for the Ready before the reset were answered");
    ctrl.spi_check(7'h01, 32'h0000_0007, 32'h0000_0003);

    ctrl.open_link(ctrl.last_epoch);
    ctrl.transmit_enable = 1'b1;
    ctrl.auto_start      = 1'b1;
    for (int i = 0; i < 4; i++) ctrl.send_request(4'(i), 20'h01000, 1'b0, id);
    ctrl.wait_idle(5000.0, "requests after the new Start");
  endtask

  // Core reset swept across the write of one answer into the empty answer
  // queue. Only genuine answers with their expected result may leave before
  // the next Ready. Most placements use a denial of a disabled master, which
  // leaves the pipeline in the cycle of a hit, and some use a granting hit.
  task automatic answer_queue_reset_sweep();
    int          id;
    longint      latency;
    real         offset;
    logic [19:0] page;
    bit          hit;
    real         delay;
    int          delivered = 0;
    page = {5'd9, 8'd3, 7'd77};
    fill_vector_line(0, page);
    ctrl.send_request(4'd3, page, 1'b0, id);
    ctrl.wait_idle(2000.0, "answer latency");
    latency = ctrl.transactions[id].answer_time - ctrl.transactions[id].sent_time;
    $display("core_reset: %0d ns from a Request's first beat to its Answer", latency);

    for (int trial = 0; trial < 60; trial++) begin
      hit    = trial >= 48;
      offset = hit ? real'(latency) - 90.0 + 6.0 * real'(trial - 48) : real'(latency) - 90.0 + 1.5 * real'(trial);
      if (hit) begin
        ctrl.spi_write(7'h20, {12'd0, group_base(0)}, SPI_OK);
        ctrl.spi_write(7'h13, 32'h8, SPI_OK);
        ctrl.send_request(4'd3, page, 1'b0, id);
        ctrl.wait_idle(5000.0, "hit before a reset");
      end
      ctrl.send_request(4'd3, page | 20'(trial), 1'b0, id);
      while (ctrl.transactions[id].sent_time < 0) @(posedge link_in_clk);
      delay = real'(ctrl.transactions[id].sent_time) + offset - real'($time);
      if (delay > 0.0) #(delay);
      ctrl.assert_core_reset();
      fork
        check_outbound_quiet(20);
      join_none
      #(RESET_NS);
      ctrl.core_rst_n = 1'b1;
      ctrl.wait_ready(20000.0);
      if (ctrl.transactions[id].answered) delivered++;
      link_cycles(4);
    end
    $display("core_reset: %0d of 60 swept requests answered before their reset took effect", delivered);
  endtask

  function automatic logic [15:0] request_beat_of(logic [4:0] tag, logic [3:0] master, logic [19:0] page);
    return {2'b00, 1'b0, tag, master, page[19:16]};
  endfunction

  // =========================================================================
  // link_reset: link reset alone at awkward moments
  // =========================================================================

  task automatic link_reset_pulse();
    ctrl.assert_link_reset();
    #(RESET_NS);
    @(posedge link_in_clk);
    #3.0;
    ctrl.link_rst_n = 1'b1;
  endtask

  task automatic run_link_reset();
    int           id;
    logic [19:0]  page;
    logic [31:0]  line;
    logic [127:0] value;
    logic [7:0]   old_epoch;
    logic [63:0]  miso;
    int           fetched;
    logic [19:0]  stale_page;
    logic [31:0]  stale_line;
    controller_pkg::pending_fill fill;
    watchdog_us = 1500.0;
    bring_up();
    build_working_set(4, 8);
    warm_caches();

    // during a fill whose payload looks like requests, valid high through
    // the reset and beyond it
    page = {5'd2, 8'd140, 7'd0};
    fill_vector_line(2, page);
    line = line_address(group_base(2), page);
    ctrl.hold(line);
    ctrl.send_request(master_of(2), page, 1'b0, id);
    while (ctrl.waiting_fills(line) == 0) link_cycles(1);
    fill = null;
    foreach (ctrl.fills[i]) if (ctrl.fills[i].address == line) fill = ctrl.fills[i];
    ctrl.transmit_enable = 1'b0;
    ctrl.fills.delete();
    ctrl.release_hold(line);
    @(posedge link_in_clk);
    #1.0;
    for (int k = 0; k < 30; k++) ctrl.raw_beats.push_back({1'b1, (k % 10 == 0) ? fill.beats[0] :
                                                                 (k % 2) ? 16'h0e41 : 16'h2345});
    link_cycles(4);
    #3.0;
    link_reset_pulse();
    while (ctrl.raw_beats.size() != 0) link_cycles(1);
    link_cycles(2);
    ctrl.raw_beats.push_back({1'b1, request_beat_of(5'd9, 4'd1, 20'h00042)});
    ctrl.raw_beats.push_back({1'b1, 16'h0042});
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_ready(20000.0);
    link_cycles(20);
    fetched = ctrl.fetch_total(line);
    ctrl.send_request(master_of(2), page | 20'd1, 1'b0, id);
    ctrl.wait_idle(5000.0, "after reset during a fill");
    if (ctrl.fetch_total(line) != fetched + 1) ctrl.fail("link_reset: line not fetched again after the reset");

    // during a request, valid high through the reset and requests from
    // the first cycle after it
    ctrl.transmit_enable = 1'b0;
    @(posedge link_in_clk);
    #1.0;
    for (int k = 0; k < 24; k++)
      ctrl.raw_beats.push_back({1'b1, (k % 2) ? 16'h1000 : request_beat_of(5'(k), 4'd0, 20'h01000)});
    link_cycles(1);
    #3.0;
    link_reset_pulse();
    while (ctrl.raw_beats.size() != 0) link_cycles(1);
    ctrl.transmit_enable = 1'b1;
    ctrl.wait_ready(20000.0);
    repeat (50) send_warm_request(id);
    ctrl.wait_idle(10000.0, "after reset during a request");

    // during an SPI frame, with sck going on right after it
    ctrl.spi_check(7'h15, 32'h0000_000f, 32'h0000_000d);
    ctrl.spi_select();
    ctrl.spi_shift(64'({8'h15, 16'h0000}), 24, miso);
    ctrl.assert_link_reset();
    #(RESET_NS);
    @(posedge link_in_clk);
    #3.0;
    ctrl.link_rst_n = 1'b1;
    #5.0;
    ctrl.spi_shift(64'({16'h0003, 8'h00}), 24, miso);
    ctrl.spi_deselect();
    ctrl.wait_ready(20000.0);
    ctrl.spi_check(7'h15, 32'h0000_000f, 32'h0000_000d);
    repeat (20) send_warm_request(id);
    ctrl.wait_idle(5000.0, "after reset during an SPI frame");

    // a page flush queued when the reset hits, beside a miss whose Fill
    // only comes back after Ready
    stale_page = {5'd6, 8'd141, 7'd0};
    fill_vector_line(3, stale_page);
    stale_line = line_address(group_base(3), stale_page);
    ctrl.hold(stale_line);
    ctrl.send_request(master_of(3), stale_page, 1'b0, id);
    while (ctrl.fetch_total(stale_line) == 0) link_cycles(1);
    page = warm_lines[1] | 20'd33;
    line = line_address(group_base(warm_line_group[1]), page);
    ctrl.send_request(master_of(warm_line_group[1]), page, 1'b0, id);
    while (!ctrl.transactions[id].answered) link_cycles(1);
    value = ctrl.memory.line(line);
    value[page[6:0]] = ~value[page[6:0]];
    ctrl.store_line(line, value);
    ctrl.send_flush(2'b10, 3'(warm_line_group[1]), page, id);
    while (ctrl.transactions[id].sent_time < 0) link_cycles(1);
    link_cycles(3);
    ctrl.auto_start = 1'b0;
    link_reset_pulse();
    ctrl.wait_ready(20000.0);
    send_stale_fill(stale_line);
    ctrl.release_hold(stale_line);
    link_cycles(20);
    ctrl.open_link(ctrl.last_epoch);
    fetched = ctrl.fetch_total(line);
    ctrl.send_request(master_of(warm_line_group[1]), page, 1'b0, id);
    ctrl.wait_idle(5000.0, "after reset with a queued flush");
    if (ctrl.fetch_total(line) != fetched + 1) ctrl.fail("link_reset: flushed page hit after the reset");
    fetched = ctrl.fetch_total(stale_line);
    ctrl.send_request(master_of(3), stale_page | 20'd17, 1'b0, id);
    ctrl.wait_idle(5000.0, "after a stale fill");
    if (ctrl.fetch_total(stale_line) != fetched + 1) ctrl.fail("link_reset: line of the stale fill not fetched again");

    // two resets back to back, Start with the older epoch
    ctrl.auto_start = 1'b0;
    link_reset_pulse();
    ctrl.wait_ready(20000.0);
    old_epoch = ctrl.last_epoch;
    link_reset_pulse();
    ctrl.wait_ready(20000.0);
    ctrl.send_start(old_epoch);
    for (int i = 0; i < 3; i++) ctrl.send_stray_request(5'(i), 4'(i), warm_lines[0]);
    link_cycles(300);
    ctrl.spi_check(7'h01, 32'h0000_0007, 32'h0000_0003);
    ctrl.open_link(ctrl.last_epoch);
    link_cycles(10);
    repeat (100) send_warm_request(id);
    ctrl.wait_idle(10000.0, "after two resets");

    link_reset_under_answers();
    phantom_after_release();
    fills_across_link_reset();
    reset_crossing_sweep(1'b0);
  endtask

  // Fills in flight across a link reset
  // Four Fills go out back to back and the reset falls one link cycle later
  // in each trial, so that the first is on the wire, in the receiver, in the
  // fill queue, in the core or installed when it hits. The lines are then
  // changed before they are asked again, so a Fill kept over the reset
  // would give a wrong answer, and each must be fetched once more. Bursts
  // of Fills that take the queue's pointers round more than once then check
  // that it came back empty and consistent.
  task automatic fills_across_link_reset();
    controller_pkg::pending_fill fill;
    logic [15:0]  beats[$];
    logic [19:0]  pages[$];
    logic [31:0]  lines[$];
    logic [127:0] value;
    int           fetched[4];
    int           ids[$];
    int           id;
    ctrl.auto_start = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      pages.delete();
      lines.delete();
      beats.delete();
      for (int g = 0; g < 4; g++) begin
        pages.push_back({5'($urandom), 8'(160 + 4 * trial + g), 7'($urandom)});
        fill_vector_line(g, pages[g]);
        lines.push_back(line_address(group_base(g), pages[g]));
        ctrl.hold(lines[g]);
        ctrl.send_request(master_of(g), pages[g], 1'($urandom), id);
      end
      foreach (lines[g]) begin
        take_held_fill(lines[g], fill);
        ctrl.release_hold(lines[g]);
        foreach (fill.beats[k]) beats.push_back(fill.beats[k]);
      end
      wait_quiet();
      ctrl.place_beats(beats);
      link_cycles(8 + trial);
      #3.0;
      link_reset_pulse();
      wait_placed();
      ctrl.transmit_enable = 1'b1;
      ctrl.wait_ready(20000.0);
      link_cycles(20);

      foreach (lines[g]) begin
        value = ctrl.memory.line(lines[g]);
        value[pages[g][6:0]] = ~value[pages[g][6:0]];
        ctrl.store_line(lines[g], value);
        fetched[g] = ctrl.fetch_total(lines[g]);
        ctrl.send_request(master_of(g), pages[g], 1'($urandom), id);
      end
      ctrl.wait_idle(5000.0, "lines of Fills cut by a link reset");
      foreach (lines[g]) begin
        if (ctrl.fetch_total(lines[g]) != fetched[g] + 1)
          ctrl.fail($sformatf("link_reset: line %08h fetched %0d times after a reset in its Fill (trial %0d), not once",
                              lines[g], ctrl.fetch_total(lines[g]) - fetched[g], trial));
      end
    end

    // twelve Fills in bursts of four
    for (int round = 0; round < 3; round++) begin
      pages.delete();
      for (int i = 0; i < 4; i++) pages.push_back({5'($urandom), 8'(210 + 4 * round + i), 7'($urandom)});
      hold_misses(pages, "Fills after Fills cut by a reset", lines, ids);
      release_all(lines, "Fills after Fills cut by a reset");
    end
  endtask

  // Link resets swept over a stream of denials, so that answers are formed
  // while the answer queue is blocked for the reset
  task automatic link_reset_under_answers();
    int id;
    ctrl.auto_start = 1'b1;
    ctrl.spi_write(7'h1f, 32'h0, SPI_OK);
    for (int trial = 0; trial < 12; trial++) begin
      repeat (24) ctrl.send_request(4'd15, 20'($urandom), 1'($urandom), id);
      link_cycles(20 + trial / 2);
      #(real'(trial % 2) * 4.3);
      link_reset_pulse();
      ctrl.wait_ready(20000.0);
      link_cycles(4);
    end
    ctrl.spi_write(7'h1f, 32'hf, SPI_OK);
  endtask

  // A link reset released inside a Fill with link_in_valid high through
  // the reset and long after it. Its payload beats, and the beats that
  // follow up to and beyond the next Ready, look like Requests, Flushes and
  // a Start with that Ready's epoch. The receiver must frame none of them
  // until it has seen link_in_valid low after the release.
  task automatic phantom_after_release();
    logic [15:0] payload[$];
    logic [7:0]  epoch;
    logic [15:0] start;
    int          answers;
    int          id;
    epoch = ctrl.last_epoch + 8'd1;
    start = {2'b10, 6'd0, epoch};
    payload = '{{2'b11, 1'b0, 4'd1, 2'd2, 1'b0, 6'd0}, request_beat_of(5'd4, 4'd1, 20'h11000), 16'h0a00,
                {2'b01, 2'b00, 5'd5, 3'd0, 4'd0}, 16'h0000, start, 16'h0000, request_beat_of(5'd6, 4'd2, 20'h2200),
                16'h2200, start};
    ctrl.auto_start = 1'b0;
    wait_quiet();
    answers = ctrl.answers;
    repeat (4) ctrl.place_beats(payload);
    link_cycles(5);
    #3.0;
    link_reset_pulse();
    while (ctrl.ready_count <= ctrl.ready_count_at_reset) begin
      if (ctrl.raw_beats.size() < 8) ctrl.place_beats('{start, request_beat_of(5'd7, 4'd3, 20'h00300)});
      link_cycles(1);
    end
    repeat (4) ctrl.place_beats('{start, start});
    for (int i = 0; i < 8; i++) begin
      ctrl.place_beats('{request_beat_of(5'(i), 4'(i), 20'h00500), request_beat_of(5'(i + 8), 4'(i), 20'h00500)});
      ctrl.place_beats('{{2'b01, 2'b00, 5'(i + 16), 3'd0, 4'd0}, {2'b01, 2'b00, 5'(i + 24), 3'd0, 4'd0}});
    end
    wait_placed();
    link_cycles(100);
    if (ctrl.answers != answers)
      ctrl.fail("link_reset: beats framed before link_in_valid was low after the release were answered");
    ctrl.spi_check(7'h01, 32'h0000_0007, 32'h0000_0003);

    ctrl.open_link(ctrl.last_epoch);
    ctrl.transmit_enable = 1'b1;
    ctrl.auto_start      = 1'b1;
    repeat (40) send_warm_request(id);
    ctrl.wait_idle(5000.0, "after a release inside a held-high stream");
  endtask

  // =========================================================================
  // spi_after_link_reset: a frame that starts just after a link reset
  // =========================================================================

  // spi_cs_n must stay high for three link cycles after link_rst_n rises. A
  // frame that starts earlier may be ignored whole, and then reads as
  // status 00h with zero data, the same as a false success.
  localparam int SPI_LEAST_NS = 30;

  // link_rst_n rises 3.5 ns after a rising link clock edge, so no offset
  // in steps of 3 ns puts the fall of spi_cs_n on an edge.
  localparam real SPI_RELEASE_PHASE_NS = 3.5;

  // From the fall of spi_cs_n to the rising sck of the last data bit of a
  // write, where the write takes effect
  localparam real SPI_WRITE_TAKEN_NS = 3195.0;

  // After a link reset the core initializes with the link closed and no
  // BIST result
  localparam logic [31:0] STATUS_INITIALIZING = 32'h0000_0001;

  // Each write case starts from the value that the one before read back,
  // so no frame is spent restoring it.
  logic [31:0] scrub_before;
  string       after_reset_misses[$];

  // The bench has no room for another run, so the link_reset run goes on
  // into these cases; this run holds them alone.
  task automatic run_spi_after_link_reset();
    watchdog_us = 1000.0;
    power_up(1'b0);
    ctrl.wait_ready(20000.0);
    link_cycles(20);
    spi_frames_after_link_reset();
  endtask

  task automatic spi_frames_after_link_reset();
    int cases = 0;
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
    ctrl.spi_read(REGISTER_SCRUB, scrub_before, SPI_OK);

    for (int offset = 0; offset <= 60; offset += 3) begin
      for (int kind = 0; kind < 3; kind++) begin
        frame_after_link_reset(offset, kind);
        cases++;
      end
    end

    // link open and answering, every master still disabled
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
    ctrl.spi_check(REGISTER_ID, 32'hffff_ffff, CHIP_ID);
    for (int i = 0; i < 4; i++) ask(i, 20'($urandom));
    ctrl.wait_idle(5000.0, "after the link resets");

    if (after_reset_misses.size() != 0)
      ctrl.fail($sformatf("spi_after_link_reset: %0d of %0d cases missed, first: %s", after_reset_misses.size(),
                          cases, after_reset_misses[0]));
  endtask

  // One link reset and one frame of 'kind' (0 ID read, 1 STATUS read,
  // 2 SCRUB_INTERVAL write), whose spi_cs_n falls 'offset' ns after
  // link_rst_n rises
  task automatic frame_after_link_reset(int offset, int kind);
    string       name;
    string       outcome;
    string       problem;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] data;
    logic [7:0]  status;
    bit          ignored;
    bit          correct;
    bit          running;

    name     = (kind == 0) ? "ID read" : (kind == 1) ? "STATUS read" : "SCRUB_INTERVAL write";
    previous = scrub_before;
    written  = 32'h00c0_0000 | 32'(offset);

    // reset with both clocks running, spi_cs_n high
    link_cycles(4);
    ctrl.assert_link_reset();
    #(RESET_NS);
    @(posedge link_in_clk);
    #(SPI_RELEASE_PHASE_NS);
    ctrl.link_rst_n = 1'b1;
    #(real'(offset));

    // frame
    running = 1'b0;
    if (kind == 2) begin
      fork
        begin
          #(SPI_WRITE_TAKEN_NS - 100.0);
          running = (ctrl.ready_count > ctrl.ready_count_at_reset);
        end
        ctrl.spi_access(1'b0, REGISTER_SCRUB, written, data, status);
      join
    end else begin
      ctrl.spi_access(1'b1, (kind == 0) ? REGISTER_ID : 7'h01, 32'd0, data, status);
    end

    // the write's effect, read once the core runs again
    ctrl.wait_ready(20000.0);
    link_cycles(20);
    if (kind == 2) begin
      ctrl.spi_read(REGISTER_SCRUB, data, SPI_OK);
      scrub_before = data;
    end

    // judgement
    problem = "";
    if (kind == 0) begin
      ignored = (status == SPI_OK && data == 32'd0);
      correct = (status == SPI_OK && data == CHIP_ID);
    end else if (kind == 1) begin
      ignored = (status == SPI_OK && data == 32'd0);
      correct = (status == SPI_OK && data == STATUS_INITIALIZING);
    end else begin
      // The core runs again about 256 core cycles after the release, well
      // before the write takes effect, but neither the queue handshake
      // before initialization nor the crossing of the core state has a
      // stated bound. Status 01h without the effect is therefore accepted
      // unless Ready had arrived 100 ns before the write took effect.
      ignored = (status == SPI_OK && data == previous);
      correct = (status == SPI_OK && data == written)
                || (status == SPI_IN_RESET && data == previous && !running);
      if (status == SPI_IN_RESET && data == previous && running)
        problem = "returned status 01h after Ready had arrived";
      else if (status == SPI_IN_RESET && data == written)
        problem = "returned status 01h and took effect";
      else if (data != written && data != previous)
        problem = $sformatf("left SCRUB_INTERVAL at %08h, neither %08h nor %08h", data, previous, written);
    end

    if (correct) outcome = "taken";
    else if (ignored) outcome = "ignored";
    else outcome = "wrong";

    if (!correct && ignored && offset >= SPI_LEAST_NS)
      problem = (kind == 2) ? "was ignored (status 00h without its effect), a false success"
                            : "was ignored (status 00h with zero data), a false success";
    else if (!correct && !ignored && problem == "")
      problem = $sformatf("gave status %02h with data %08h", status, data);

    if (problem != "") outcome = {outcome, ", MISS"};
    $display("spi_after_link_reset: +%2d ns  status %02hh  data %08hh  %s %s", offset, status, data, name, outcome);
    if (problem != "") after_reset_misses.push_back($sformatf("%s at +%0d ns %s", name, offset, problem));
  endtask

  // =========================================================================
  // mbist: memory BIST at the core clock
  // =========================================================================

  realtime done_rose_at = 0.0;

  always @(posedge mbist_done) done_rose_at = $realtime;

  task automatic run_mbist();
    longint                 limit;
    realtime                started;
    realtime                done_after;
    logic [31:0]            data;
    fault_pkg::macro_record array;
    watchdog_us = 400.0;
    ctrl.forbid_ready = 1'b1;
    power_up(1'b1);
    array = model("u_pvc.u_data_w0_s0");
    bist_started(array, 0, started);
    limit = $time + 200000;
    while (mbist_done !== 1'b1) begin
      if (mbist_fail === 1'b1) ctrl.fail("mbist: mbist_fail rose before mbist_done");
      if ($time > limit) ctrl.fail("mbist: mbist_done did not rise within 200 us");
      @(posedge core_clk);
    end
    done_after = done_rose_at - started;
    $display("mbist: done after %0d ns, %0.3f ns after the first write", $time, done_after);
    if (mbist_fail !== 1'b0) ctrl.fail("mbist: mbist_fail is high on a fault-free array");
    ctrl.spi_check(7'h01, 32'h0000_001b, 32'h0000_000a);
    ctrl.spi_read(7'h10, data, SPI_IN_RESET);
    repeat (200) begin
      @(posedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) ctrl.fail("mbist: done or fail changed after the end");
    end

    bist_result_pair(array, done_after);
  endtask

  // The core clock edge at which the first write of word 0 of an array
  // after 'since' is seen, which starts the March test's first element.
  // Times are compared as real numbers, because the link and core clock
  // edges fall between whole nanoseconds.
  task automatic bist_started(fault_pkg::macro_record array, realtime since, output realtime started);
    longint limit;
    limit = $time + 100000;
    while (real'(array.written[0]) <= since) begin
      if ($time > limit) ctrl.fail($sformatf("mbist: no write of %s within 100 us of the reset", array.path));
      @(posedge core_clk);
    end
    started = $realtime;
  endtask

  // The edge of that write itself, which the loop above can see one edge
  // late; the model stamps a write in whole nanoseconds.
  task automatic first_write(fault_pkg::macro_record array, realtime since, output realtime at);
    bist_started(array, since, at);
    at -= core_period * real'($rtoi((at - real'(array.written[0])) / core_period + 0.5));
  endtask

  // BIST result pair
  // Done and fail rise at one core edge and cross on two bits of one
  // synchronizer, so either bit can take one link edge more. Each trial is
  // a BIST on an array with a cell flipped halfway, with the draws held and
  // one bit forced late, and a STATUS read whose last command bit rises a
  // link cycle later than in the trial before, across the rise of done in
  // the link domain. No read may show done without fail. From revision 04h
  // the link domain takes done three core cycles after the pin.
  //
  // An earlier read in each trial crosses the change from initializing (1)
  // to BIST (2) with one state bit forced late, one link cycle later from
  // trial to trial. Without the state filter the link domain shows 3 or 0
  // for exactly one link cycle, and the reads stand on that cycle and the
  // two after it, where the filter shows 1, 1 and 2. The reads are timed
  // from the core edge that enters state 2, 256 slots after the first
  // write of initialization, because the link reset's release moves that
  // write by a cycle or so from trial to trial, and because only a whole
  // number of link periods from that edge meets the same link cycle at any
  // phase of the two clocks.
  localparam int BIST_STEPS  = 3;
  localparam int BIST_FIRST  = -3;
  localparam int STATE_FIRST = -1;

  task automatic bist_result_pair(fault_pkg::macro_record array, realtime done_after);
    string       late_bits[2] = '{"u_sync_core_status[3],u_sync_core_status[0]",
                                  "u_sync_core_status[2],u_sync_core_status[1]"};
    string       text;
    string       state_text;
    logic [31:0] state;
    int          state_low;
    int          state_high;
    realtime     released;
    realtime     initialized;
    realtime     started;
    realtime     done_at;
    logic [31:0] data;
    int          done_low;
    int          done_high;
    for (int order = 0; order < 2; order++) begin
      done_low   = 0;
      done_high  = 0;
      state_low  = 0;
      state_high = 0;
      text       = "";
      state_text = "";
      for (int step = 0; step < BIST_STEPS; step++) begin
        void'(sync_skew_pkg::force_late(late_bits[order]));
        sync_skew_pkg::hold_draws(1'b1);
        ctrl.assert_core_reset();
        #(RESET_NS);
        @(posedge core_clk);
        #1.0;
        ctrl.core_rst_n = 1'b1;
        released = $realtime;
        fork
          begin
            first_write(model("u_pvc.u_tag"), released, initialized);
            status_beside_bist_done(initialized + 256.0 * core_period + 10.0 * real'(step + STATE_FIRST), state);
          end
          begin
            #(core_period * 20.0);
            if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) ctrl.fail("mbist: done or fail high in a new BIST");
            bist_started(array, released, started);
          end
        join
        state_text = {state_text, $sformatf(" %02h", state)};
        if (!(state[1:0] inside {2'd1, 2'd2}))
          ctrl.fail($sformatf("mbist: STATUS %02h as BIST starts, a state that the core never had (%s late)",
                              state, late_bits[order]));
        if (state[1:0] == 2'd2) state_high++;
        else state_low++;
        done_at = started + done_after;
        if (CHIP_ID[7:0] >= 8'h04) done_at += 3.0 * core_period;
        fork
          begin
            while (mbist_done !== 1'b1) begin
              if (mbist_fail === 1'b1) ctrl.fail("mbist: mbist_fail rose before mbist_done");
              @(posedge core_clk);
            end
            if (done_rose_at - started - done_after > 0.01 || started + done_after - done_rose_at > 0.01)
              ctrl.fail($sformatf("mbist: mbist_done rose %0.3f ns after the first write, not %0.3f",
                                  done_rose_at - started, done_after));
          end
        join_none
        // in the third element, after it has passed the word
        #(started + 1000.0 * core_period - $realtime);
        fault_pkg::inject(model("u_pvc.u_tag"), 100 + step, 48'h1);
        status_beside_bist_done(done_at + 10.0 * real'(step + BIST_FIRST), data);
        while (mbist_done !== 1'b1) begin
          if (mbist_fail === 1'b1) ctrl.fail("mbist: mbist_fail rose before mbist_done");
          if ($realtime > done_at + 1000.0) ctrl.fail("mbist: mbist_done did not rise when expected");
          @(posedge core_clk);
        end
        if (mbist_fail !== 1'b1) ctrl.fail("mbist: mbist_fail low after a cell flipped during BIST");
        text = {text, $sformatf(" %02h", data)};
        if (data[3] && !data[4])
          ctrl.fail($sformatf("mbist: STATUS %02h shows BIST done without fail (%s late, read %0d of %0d)",
                              data, late_bits[order], step + 1, BIST_STEPS));
        if ((data & 32'h0000_0007) != 32'h0000_0002)
          ctrl.fail($sformatf("mbist: STATUS %02h in BIST, expected state 2 and the link closed", data));
        if (data[3]) done_high++;
        else done_low++;
      end
      sync_skew_pkg::hold_draws(1'b0);
      sync_skew_pkg::release_late();
      $display("mbist: STATUS as BIST starts, %s late:%s", late_bits[order], state_text);
      $display("mbist: STATUS across the rise of BIST done, %s late:%s", late_bits[order], text);
      if (state_low == 0 || state_high == 0)
        ctrl.fail($sformatf("mbist: STATUS reads with %s late do not span the start of BIST", late_bits[order]));
      if (done_low == 0 || done_high == 0)
        ctrl.fail($sformatf("mbist: STATUS reads with %s late do not span the rise of BIST done", late_bits[order]));
      ctrl.spi_check(7'h01, 32'h0000_001b, 32'h0000_001a);
    end
  endtask

  // A STATUS read whose last command bit rises 2 ns after the first link
  // clock edge at or after 'at'
  task automatic status_beside_bist_done(realtime at, output logic [31:0] data);
    logic [63:0] miso;
    logic [63:0] rest;
    while ($realtime < at - 1000.0) @(posedge link_in_clk);
    ctrl.spi_select();
    ctrl.spi_shift(64'(8'h81 >> 1), 7, miso);
    ctrl.spi_mosi = 1'b1;
    while ($realtime < at) @(posedge link_in_clk);
    #2.0;
    ctrl.spi_sck = 1'b1;
    #40.0;
    ctrl.spi_sck = 1'b0;
    #5.0;
    ctrl.miso_early       = spi_miso;
    ctrl.miso_early_valid = 1'b1;
    ctrl.spi_shift(64'd0, 48, rest);
    ctrl.spi_deselect();
    if (rest[47:40] != 0) ctrl.fail($sformatf("mbist: MISO %02h in the dummy byte of a STATUS read", rest[47:40]));
    if (rest[7:0] != SPI_OK) ctrl.fail($sformatf("mbist: STATUS read in BIST gave status %02h", rest[7:0]));
    data = rest[39:8];
  endtask

  // =========================================================================
  // directed: codewords, miss entries and state corners in turn
  // =========================================================================

  // Each part starts from both resets low, as at power-up
  task automatic run_directed();
    watchdog_us = 2000.0;
    directed_codes();
    restart();
    directed_entries();
    restart();
    directed_states();
  endtask

  task automatic restart();
    ctrl.assert_link_reset();
    ctrl.assert_core_reset();
    #(RESET_NS);
  endtask

  // Random protection line, not biased towards granting
  task automatic fill_random_line(int group, logic [19:0] page);
    ctrl.store_line(line_of(group, page), {$urandom, $urandom, $urandom, $urandom});
  endtask

  function automatic logic [31:0] line_of(int group, logic [19:0] page);
    return line_address(group_base(group), page);
  endfunction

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
      fill_random_line(i % 4, pages[i]);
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

  // =========================================================================
  // Macro words
  // =========================================================================

  function automatic fault_pkg::macro_record slice(int way, int index);
    return model(pvc_slices[3 * way + index]);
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
  // directed, codes: register copies, codewords, scrub and single errors
  // =========================================================================

  task automatic directed_codes();
    bring_up();
    upset_free_writes();
    pvc_install_words();
    tlb_hits_need_valid_and_group();
    clean_scrub_pass();
    single_error_sweep();
  endtask

  // All three copies take every write, so none may ever disagree
  task automatic upset_free_writes();
    for (int g = 0; g < 8; g++) ctrl.spi_write(7'h20 + 7'(g), 32'h800f_ffff, SPI_OK);
    for (int m = 0; m < 16; m++) ctrl.spi_write(7'h10 + 7'(m), 32'hf, SPI_OK);
    ctrl.spi_check(7'h23, 32'hffff_ffff, 32'h800f_ffff);
    ctrl.spi_check(7'h04, 32'hffff_ffff, 32'd0);
    configure_groups();
    ctrl.spi_check(7'h04, 32'hffff_ffff, 32'd0);
  endtask

  // Set 40 holds two lines; the first install takes way 0
  localparam logic [19:0] PAGE_A = {5'h15, 8'd40, 7'd0};
  localparam logic [19:0] PAGE_B = {5'h0e, 8'd40, 7'd0};

  task automatic pvc_install_words();
    fill_random_line(0, PAGE_A);
    fill_random_line(1, PAGE_B);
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
    map_page(4, low, 20'h1a2b3, 2'b11);
    ask(4, low, 1'b0);
    ask(12, low, 1'b1);
    expect_fetches("page 0 table walk", second_of(4, low), 1);
    expect_tlb_word(0, 4, low, 20'h1a2b3, 2'b11, "page 0 install");
    for (int w = 1; w < 4; w++) begin
      if (stored_word($sformatf("u_iotlb.u_way%0d", w), int'(low[7:0])) != 0)
        ctrl.fail($sformatf("page 0 install: IOTLB way %0d of set %0d written", w, low[7:0]));
    end

    map_page(4, shared, 20'h0aaaa, 2'b01);
    map_page(5, shared, 20'h05555, 2'b11);
    ask(4, shared, 1'b0);
    ask(5, shared, 1'b1);
    ask(4, shared, 1'b0);
    ask(13, shared, 1'b1);
    ask(12, shared, 1'b1);
    expect_fetches("one page in two groups", second_of(4, shared), 1);
    expect_fetches("one page in two groups", second_of(5, shared), 1);
    expect_tlb_word(0, 4, shared, 20'h0aaaa, 2'b01, "first group of a page");
    expect_tlb_word(1, 5, shared, 20'h05555, 2'b11, "second group of a page");
  endtask

  // A sweep with no error counts nothing
  task automatic clean_scrub_pass();
    for (int i = 0; i < 6; i++) begin
      logic [19:0] page;
      page = {5'(i * 5 + 3), 8'(48 + i), 7'd0};
      fill_random_line(i % 4, page);
      ask(i % 4, page | 20'(i));
      map_page(4 + i % 4, {12'(i * 'h155), 8'(48 + i)}, 20'(i * 'h3333), 2'(i));
      ask(4 + i % 4, {12'(i * 'h155), 8'(48 + i)});
    end
    ctrl.spi_write(REGISTER_ECC, 32'd0, SPI_OK);
    ctrl.spi_write(REGISTER_SCRUB, 32'd0, SPI_OK);
    link_cycles(3000);
    ctrl.spi_write(REGISTER_SCRUB, 32'h0020_0000, SPI_OK);
    ctrl.spi_check(REGISTER_ECC, 32'hffff_ffff, 32'd0);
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
  // directed, entries: every miss entry through failure, flush and refill
  // =========================================================================

  task automatic directed_entries();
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
    fill_random_line(2, page);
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
    fill_random_line(2, page_a);
    fill_random_line(3, page_b);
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
  // directed, states: BIST, Start, reset overlap and a slow core clock
  // =========================================================================

  task automatic directed_states();
    bist_through_link_reset();
    start_only_from_start();
    reset_overlap_sweep();
    overlap_across_handshake();
    slow_core_register_reads();
  endtask

  // Only a core reset ends BIST
  task automatic bist_through_link_reset();
    longint      limit;
    logic [31:0] data;
    ctrl.forbid_ready = 1'b1;
    power_up(1'b1);
    limit = $time + 100000;
    while (mbist_done !== 1'b1) begin
      if ($time > limit) ctrl.fail("BIST: mbist_done did not rise within 100 us");
      link_cycles(10);
    end
    if (mbist_fail !== 1'b0) ctrl.fail("BIST: mbist_fail high on fault-free arrays");
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_000a);

    ctrl.assert_link_reset();
    #(RESET_NS);
    ctrl.link_rst_n = 1'b1;
    link_cycles(10);
    repeat (3) ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_000a);
    ctrl.spi_read(7'h10, data, SPI_IN_RESET);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) ctrl.fail("BIST: result changed by a link reset");

    ctrl.forbid_ready = 1'b0;
    ctrl.assert_core_reset();
    mbist_en = 1'b0;
    #(RESET_NS);
    ctrl.core_rst_n = 1'b1;
    ctrl.wait_ready(20000.0);
    link_cycles(20);
    ctrl.spi_check(7'h01, 32'h0000_001f, 32'h0000_0007);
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
    wait_quiet();
    answers = ctrl.answers;

    ctrl.place_beats('{{3'b000, 5'd3, epoch}, 16'h0012});
    ctrl.place_idle(1);
    ctrl.place_beats('{{4'b0110, 4'd5, epoch}, 16'h0000});
    ctrl.place_idle(1);
    for (int i = 0; i < 8; i++) ctrl.place_beats('{{3'b000, 5'(i), 4'(i), 4'd1}, 16'h2000});
    ctrl.place_idle(2);
    wait_placed();
    link_cycles(100);
    if (ctrl.answers != answers) ctrl.fail("Start: requests answered after a Request carrying the epoch");
    ctrl.spi_check(7'h01, 32'h0000_0007, 32'h0000_0003);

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

  // Overlapping resets across the queues' reset handshake
  // Answers are on their way out when the first reset falls. The second
  // reset is released from 157 ns before to 195 ns after the first, so that
  // it is nested, overlaps the release, or falls inside the handshake that
  // follows the first. The controller fails an Answer after the reset's
  // grace time and before the Start, and expects epoch 1 only when both
  // pins were low together. A full credit window must then be answered.
  task automatic overlap_across_handshake();
    real offset;
    int  id;
    for (int first = 0; first < 2; first++) begin
      for (int step = 0; step < 12; step++) begin
        offset = -160.0 + 32.0 * real'(step) + 3.3;
        repeat (20) ctrl.send_request(4'($urandom), 20'($urandom), 1'($urandom), id);
        link_cycles(12);
        fork
          begin
            if (first == 0) ctrl.assert_core_reset();
            else ctrl.assert_link_reset();
            #300.0;
            if (first == 0) ctrl.core_rst_n = 1'b1;
            else ctrl.link_rst_n = 1'b1;
          end
          begin
            #(300.0 + offset - 110.0);
            if (first == 0) ctrl.assert_link_reset();
            else ctrl.assert_core_reset();
            #110.0;
            if (first == 0) ctrl.link_rst_n = 1'b1;
            else ctrl.core_rst_n = 1'b1;
          end
        join
        ctrl.wait_ready(20000.0);
        link_cycles(10);
        repeat (32) ctrl.send_request(4'($urandom), 20'($urandom), 1'($urandom), id);
        ctrl.wait_idle(5000.0, "full credit window after overlapping resets");
      end
    end
  endtask

  // With the core clock slowed down, a read started while the answer to a
  // read cut short is still out must return its own register or status 01h
  task automatic slow_core_register_reads();
    real         periods[6] = '{60.0, 100.0, 150.0, 200.0, 280.0, 400.0};
    real         stated;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [63:0] miso;
    logic [7:0]  status;
    int          refused;
    stated = core_period;
    first  = 32'h0001_2345;
    second = 32'h8006_789a;
    ctrl.spi_write(7'h22, first, SPI_OK);
    ctrl.spi_write(7'h23, second, SPI_OK);
    foreach (periods[p]) begin
      core_period = periods[p];
      link_cycles(100);
      refused = 0;
      for (int trial = 0; trial < 3; trial++) begin
        ctrl.spi_select();
        ctrl.spi_shift(64'({1'b1, 7'h22}), 8, miso);
        ctrl.spi_deselect();
        ctrl.spi_access(1'b1, 7'h23, 32'd0, data, status);
        if (status == SPI_IN_RESET && data == 0) refused++;
        else if (status != SPI_OK || data != second)
          ctrl.fail($sformatf("slow core (%0.0f ns): read of GROUP3 gave %08h with status %02h", periods[p],
                              data, status));
        link_cycles(4 * int'(periods[p]));
      end
      $display("slow core %0.0f ns: %0d of 3 reads refused", periods[p], refused);
    end
    core_period = stated;
    link_cycles(50);
    ctrl.spi_check(7'h22, 32'hffff_ffff, first);
    ctrl.spi_check(7'h23, 32'hffff_ffff, second);
  endtask

endmodule
