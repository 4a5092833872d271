// ===========================================================================
// lookup_pipe.sv : slot arbitration, lookup stages and array writes
// ===========================================================================

module lookup_pipe
  import esino_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    initialize,
  output logic                    init_done,
  input  logic                    running,

  // request queue
  input  logic                    req_valid,
  input  logic [31:0]             req_data,
  output logic                    req_pop,

  // group table, cycle 1
  output logic [3:0]              lookup_master,
  input  logic                    master_enable,
  input  logic [2:0]              master_group,
  input  logic                    table_mode,
  input  logic [19:0]             group_base,

  // PVC access in cycle 1
  output logic [7:0]              pvc_set,
  output logic                    pvc_tag_enable,
  output logic                    pvc_tag_write,
  output logic [2*TAG_CODE-1:0]   pvc_tag_wdata,
  output logic [1:0]              pvc_data_enable,
  output logic                    pvc_data_write,
  output logic [LINE_CODE-1:0]    pvc_data_wdata,

  // PVC compare in cycle 4
  output logic [2:0]              pvc_compare_group,
  output logic [4:0]              pvc_compare_page,
  output logic [6:0]              pvc_bit_index,
  output logic                    pvc_scrub_way,

  // PVC results in cycle 5
  input  logic [1:0]              pvc_tag_valid,
  input  logic [1:0]              pvc_tag_hit,
  input  logic [1:0]              pvc_tag_group_hit,
  input  logic [1:0]              pvc_tag_single,
  input  logic [1:0]              pvc_tag_double,
  input  logic [2*TAG_CODE-1:0]   pvc_tag_fixed,
  input  logic [1:0]              pvc_data_bit,
  input  logic [1:0]              pvc_data_double,
  input  logic [1:0]              pvc_line_single,
  input  logic [1:0]              pvc_line_double,
  input  logic [LINE_CODE-1:0]    pvc_line_fixed,

  // IOTLB access in cycle 1
  output logic [7:0]              tlb_set,
  output logic [3:0]              tlb_way_enable,
  output logic                    tlb_way_write,
  output logic [TLB_CODE-1:0]     tlb_wdata,

  // IOTLB compare in cycle 4
  output logic [2:0]              tlb_compare_group,
  output logic [11:0]             tlb_compare_page,
  output logic [1:0]              tlb_scrub_way,

  // IOTLB results in cycle 5
  input  logic [3:0]              tlb_way_valid,
  input  logic [3:0]              tlb_way_hit,
  input  logic [3:0]              tlb_way_group_hit,
  input  logic [3:0]              tlb_way_single,
  input  logic [3:0]              tlb_way_double,
  input  logic [21:0]             tlb_way_mapping [4],
  input  logic [TLB_CODE-1:0]     tlb_scrub_fixed,

  // miss engine
  output logic [KEY_WIDTH-1:0]    probe_key,
  input  logic [MISS_ENTRIES-1:0] probe_match,
  input  logic [MISS_ENTRIES-1:0] entry_joinable,
  input  logic [MISS_ENTRIES-1:0] entry_stale,
  input  logic                    entry_available,
  input  logic [3:0]              free_entry,
  input  logic                    slot_available,
  output miss_t                   miss,
  output logic                    flush_mark,
  input  install_t                install,
  output logic                    install_grant,
  output logic                    install_done,
  output logic                    install_retry,
  output logic [3:0]              install_done_entry,
  output logic [3:0]              line_entry,
  input  logic [LINE_CODE-1:0]    line_data,

  // scrubber
  input  logic                    scrub_request,
  input  logic [1:0]              scrub_target,
  input  logic [1:0]              scrub_way,
  input  logic [7:0]              scrub_set,
  output logic                    scrub_grant,
  output logic [1:0]              corrected_words,
  output logic [1:0]              failed_words,

  // answers
  output logic                    answer_valid,
  output logic [47:0]             answer_data,
  input  logic                    answer_grant,
  output logic                    flush_answer_valid,
  output logic [47:0]             flush_answer_data,
  input  logic                    flush_answer_grant,
  input  logic                    slot_answer_done,
  input  logic                    slot_answer_phase
);

  // ===========================================================================
  // Operation record carried down the stages
  // ===========================================================================

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [4:0]  tag;
    logic        write;
    logic [3:0]  master;
    logic [19:0] page;
    logic        phase;
    logic        enable;
    logic        table_mode;
    logic [2:0]  group;
    logic [3:0]  entry;
    logic        refill;
    logic [1:0]  refill_way;
    logic [1:0]  scope;
    logic [8:0]  index;
    logic [1:0]  target;
    logic [1:0]  way;
    logic [7:0]  pvc_set;
    logic [7:0]  tlb_set;
    logic        pvc_dirty;
    logic        tlb_dirty;
    logic [2:0]  age;
    logic        delayed;
  } operation_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] request;
    logic        phase;
    logic [2:0]  age;
    logic        delayed;
  } lookup_t;

  // ===========================================================================
  // Registers shared by several sections
  // ===========================================================================

  operation_t stage2;
  operation_t stage3;
  operation_t stage4;
  operation_t stage5;

  // pending array write, issued in the slot after it was decided
  logic                  write_valid;
  logic                  write_flush;
  logic [7:0]            write_pvc_set;
  logic [7:0]            write_tlb_set;
  logic                  write_tag;
  logic [2*TAG_CODE-1:0] write_tag_data;
  logic [1:0]            write_data_enable;
  logic [LINE_CODE-1:0]  write_data;
  logic [3:0]            write_tlb_enable;
  logic [TLB_CODE-1:0]   write_tlb_data;

  logic [8:0]            init_index;
  lookup_t               lookup;
  logic                  current_phase;
  logic [1:0][5:0]       outstanding;
  logic [3:0]            skid_count;
  logic [15:0]           lfsr;

  // flush state
  logic                  flush_active;
  logic                  flush_sweeping;
  logic [1:0]            flush_scope;
  logic [4:0]            flush_tag;
  logic [2:0]            flush_group;
  logic [19:0]           flush_page;
  logic                  flush_phase;
  logic [8:0]            sweep_index;

  // ===========================================================================
  // Cycle 0: request source
  // ===========================================================================

  localparam int REPLAY_DEPTH = 8;

  logic [31:0]             replay_request [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] replay_phase;
  logic [REPLAY_DEPTH-1:0] replay_wait;
  logic [2:0]              replay_head;
  logic [2:0]              replay_tail;
  logic [3:0]              replay_count;
  logic                    replay_push;
  logic                    replay_push_wait;
  logic                    replay_ready;
  logic                    replay_pop;

  logic        lookup_grant;
  logic        lookup_free;
  logic        head_flush;
  logic        pop_request;
  logic        pop_flush;

  assign lookup_free  = !lookup.valid || lookup_grant;
  assign replay_ready = replay_count != 0 && (!replay_wait[replay_head] || entry_available);
  assign replay_pop   = lookup_free && replay_ready && !clear;
  assign head_flush   = req_data[31:30] == TYPE_FLUSH;

  // Younger requests wait in the queue while a flush invalidates, and
  // behind any replayed request so that a stalled miss holds the stream.
  assign pop_request = running && req_valid && !head_flush && lookup_free && replay_count == 0
                       && !(flush_active && flush_sweeping) && !clear;
  assign pop_flush   = running && req_valid && head_flush && !flush_active && !clear;
  assign req_pop     = pop_request || pop_flush;
  assign flush_mark  = pop_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup <= '0;
    end else if (clear) begin
      lookup <= '0;
    end else if (replay_pop) begin
      lookup.valid   <= 1'b1;
      lookup.request <= replay_request[replay_head];
      lookup.phase   <= replay_phase[replay_head];
      lookup.age     <= 3'd1;
      lookup.delayed <= 1'b1;
    end else if (pop_request) begin
      lookup.valid   <= 1'b1;
      lookup.request <= req_data;
      lookup.phase   <= current_phase;
      lookup.age     <= 3'd1;
      lookup.delayed <= 1'b0;
    end else if (lookup_grant) begin
      lookup.valid <= 1'b0;
    end else if (lookup.valid) begin
      lookup.age     <= (lookup.age == 3'd7) ? 3'd7 : lookup.age + 3'd1;
      lookup.delayed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_request <= '{default: '0};
      replay_phase   <= '0;
      replay_wait    <= '0;
      replay_head    <= '0;
      replay_tail    <= '0;
      replay_count   <= '0;
    end else if (clear) begin
      replay_head  <= '0;
      replay_tail  <= '0;
      replay_count <= '0;
    end else begin
      if (replay_push) begin
        replay_request[replay_tail] <= {TYPE_REQUEST, stage5.write, stage5.tag, stage5.master, stage5.page};
        replay_phase[replay_tail]   <= stage5.phase;
        replay_wait[replay_tail]    <= replay_push_wait;
        replay_tail                 <= replay_tail + 3'd1;
      end
      if (replay_pop) begin
        replay_head <= replay_head + 3'd1;
      end
      replay_count <= replay_count + 4'(replay_push) - 4'(replay_pop);
    end
  end

  // ===========================================================================
  // Cycle 1: slot arbitration and array access
  // ===========================================================================

  logic slot_init;
  logic slot_write;
  logic slot_install;
  logic slot_flush;
  logic slot_lookup;
  logic slot_scrub;
  logic flush_issue;
  logic lookup_vector;
  logic lookup_table;

  assign init_done   = init_index[8];
  assign flush_issue = flush_sweeping && sweep_index <= ((flush_scope == SCOPE_PAGE) ? 9'd0 : 9'd255);

  // priority: initialization, writes of installs, flushes and scrubs,
  // install reads, flush reads, lookups, scrub reads
  assign slot_init    = initialize && !init_done && !clear;
  assign slot_write   = !slot_init && write_valid;
  assign slot_install = running && !slot_write && install.request;
  assign slot_flush   = running && !slot_write && !install.request && flush_issue;
  assign slot_lookup  = running && !slot_write && !install.request && !flush_issue && lookup.valid
                        && skid_count == 0;
  assign slot_scrub   = running && !slot_write && !install.request && !flush_issue && !slot_lookup
                        && scrub_request;

  assign lookup_grant  = slot_lookup && !clear;
  assign install_grant = slot_install && !clear;
  assign scrub_grant   = slot_scrub && !clear;

  assign lookup_master = lookup.request[23:20];
  assign lookup_vector = master_enable && !table_mode;
  assign lookup_table  = master_enable && table_mode;

  always_comb begin
    pvc_set         = scrub_set;
    tlb_set         = scrub_set;
    pvc_tag_enable  = 1'b0;
    pvc_tag_write   = 1'b0;
    pvc_tag_wdata   = write_tag_data;
    pvc_data_enable = '0;
    pvc_data_write  = 1'b0;
    pvc_data_wdata  = write_data;
    tlb_way_enable  = '0;
    tlb_way_write   = 1'b0;
    tlb_wdata       = write_tlb_data;

    if (slot_init) begin
      pvc_set        = init_index[7:0];
      tlb_set        = init_index[7:0];
      pvc_tag_enable = 1'b1;
      pvc_tag_write  = 1'b1;
      pvc_tag_wdata  = '0;
      tlb_way_enable = 4'hf;
      tlb_way_write  = 1'b1;
      tlb_wdata      = '0;
    end else if (slot_write) begin
      pvc_set         = write_pvc_set;
      tlb_set         = write_tlb_set;
      pvc_tag_enable  = write_tag;
      pvc_tag_write   = 1'b1;
      pvc_data_enable = write_data_enable;
      pvc_data_write  = 1'b1;
      tlb_way_enable  = write_tlb_enable;
      tlb_way_write   = 1'b1;
    end else if (slot_install) begin
      pvc_set        = install.page[14:7];
      tlb_set        = install.page[7:0];
      pvc_tag_enable = !install.table_mode;
      tlb_way_enable = {4{install.table_mode}};
    end else if (slot_flush) begin
      pvc_set        = (flush_scope == SCOPE_PAGE) ? flush_page[14:7] : sweep_index[7:0];
      tlb_set        = (flush_scope == SCOPE_PAGE) ? flush_page[7:0] : sweep_index[7:0];
      pvc_tag_enable = 1'b1;
      tlb_way_enable = 4'hf;
    end else if (slot_lookup) begin
      pvc_set         = lookup.request[14:7];
      tlb_set         = lookup.request[7:0];
      pvc_tag_enable  = lookup_vector;
      pvc_data_enable = {2{lookup_vector}};
      tlb_way_enable  = {4{lookup_table}};
    end else if (slot_scrub) begin
      pvc_tag_enable = scrub_target != SCRUB_TLB;
      if (scrub_target == SCRUB_DATA) begin
        pvc_data_enable = 2'(1 << scrub_way[0]);
      end
      if (scrub_target == SCRUB_TLB) begin
        tlb_way_enable = 4'(1 << scrub_way);
      end
    end
  end

  // operation entering cycle 2
  operation_t issued;

  always_comb begin
    issued         = '0;
    issued.valid   = (slot_install || slot_flush || slot_lookup || slot_scrub) && !clear;
    issued.pvc_set = pvc_set;
    issued.tlb_set = tlb_set;
    if (slot_install) begin
      issued.kind       = OP_INSTALL;
      issued.page       = install.page;
      issued.group      = install.group;
      issued.table_mode = install.table_mode;
      issued.entry      = install.entry;
      issued.refill     = install.refill;
      issued.refill_way = install.refill_way;
    end else if (slot_flush) begin
      issued.kind  = OP_FLUSH;
      issued.scope = flush_scope;
      issued.group = flush_group;
      issued.page  = flush_page;
      issued.index = sweep_index;
    end else if (slot_lookup) begin
      issued.kind       = OP_LOOKUP;
      issued.write      = lookup.request[29];
      issued.tag        = lookup.request[28:24];
      issued.page       = lookup.request[19:0];
      issued.phase      = lookup.phase;
      issued.enable     = master_enable;
      issued.table_mode = table_mode;
      issued.group      = master_group;
      issued.master     = lookup.request[23:20];
      issued.age        = (lookup.age == 3'd7) ? 3'd7 : lookup.age + 3'd1;
      issued.delayed    = lookup.delayed;
    end else begin
      issued.kind   = OP_SCRUB;
      issued.target = scrub_target;
      issued.way    = scrub_way;
    end
  end

  // ===========================================================================
  // Cycles 2 to 4: stage registers and write hazards
  // ===========================================================================

  // An operation that read a set before this cycle's write to it sees old
  // data, so it is marked and replayed, retried or cancelled in cycle 5.
  logic write_pvc;
  logic write_tlb;

  assign write_pvc = slot_write && (write_tag || write_data_enable != '0);
  assign write_tlb = slot_write && write_tlb_enable != '0;

  operation_t stage3_next;
  operation_t stage4_next;
  operation_t stage5_next;

  always_comb begin
    stage3_next = stage2;
    stage4_next = stage3;
    stage5_next = stage4;
    stage3_next.pvc_dirty = stage2.pvc_dirty || (write_pvc && stage2.pvc_set == write_pvc_set);
    stage3_next.tlb_dirty = stage2.tlb_dirty || (write_tlb && stage2.tlb_set == write_tlb_set);
    stage4_next.pvc_dirty = stage3.pvc_dirty || (write_pvc && stage3.pvc_set == write_pvc_set);
    stage4_next.tlb_dirty = stage3.tlb_dirty || (write_tlb && stage3.tlb_set == write_tlb_set);
    stage5_next.pvc_dirty = stage4.pvc_dirty || (write_pvc && stage4.pvc_set == write_pvc_set);
    stage5_next.tlb_dirty = stage4.tlb_dirty || (write_tlb && stage4.tlb_set == write_tlb_set);
    stage3_next.age       = stage2.age + 3'd1;
    stage4_next.age       = stage3.age + 3'd1;
    stage5_next.age       = stage4.age + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
    end else if (clear) begin
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
    end else begin
      stage2 <= issued;
      stage3 <= stage3_next;
      stage4 <= stage4_next;
      stage5 <= stage5_next;
    end
  end

  // fetch address of a miss: vector line or first-level word
  logic [19:0] base2;
  logic [19:0] base3;
  logic [31:0] address3;
  logic [31:0] address4;
  logic [31:0] address5;
  logic [19:0] address_page;

  assign address_page = base3 + (stage3.table_mode ? {19'b0, stage3.page[19]} : {15'b0, stage3.page[19:15]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base2    <= '0;
      base3    <= '0;
      address4 <= '0;
      address5 <= '0;
    end else begin
      base2    <= group_base;
      base3    <= base2;
      address4 <= address3;
      address5 <= address4;
    end
  end

  assign address3 = stage3.table_mode ? {address_page, stage3.page[18:10], 3'b0}
                                      : {address_page, stage3.page[14:7], 4'b0};

  // compare inputs and miss probe in cycle 4
  logic [KEY_WIDTH-1:0] key4;
  logic [KEY_WIDTH-1:0] key5;
  logic [MISS_ENTRIES-1:0] match5;
  logic                 follows5;

  assign key4 = {stage4.table_mode, stage4.group, stage4.page[19:7], stage4.table_mode ? stage4.page[6:0] : 7'b0};
  assign key5 = {stage5.table_mode, stage5.group, stage5.page[19:7], stage5.table_mode ? stage5.page[6:0] : 7'b0};

  assign probe_key         = key4;
  assign pvc_compare_group = stage4.group;
  assign pvc_compare_page  = stage4.page[19:15];
  assign pvc_bit_index     = stage4.page[6:0];
  assign pvc_scrub_way     = stage4.way[0];
  assign tlb_compare_group = stage4.group;
  assign tlb_compare_page  = stage4.page[19:8];
  assign tlb_scrub_way     = stage4.way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match5   <= '0;
      follows5 <= 1'b0;
    end else begin
      match5   <= probe_match;
      follows5 <= key4 == key5;
    end
  end

  // ===========================================================================
  // Cycle 5: outcome of each operation
  // ===========================================================================

  logic                  pvc_dirty_now;
  logic                  tlb_dirty_now;
  logic                  last_allocate;
  logic [3:0]            last_entry;

  assign pvc_dirty_now = stage5.pvc_dirty || (write_pvc && stage5.pvc_set == write_pvc_set);
  assign tlb_dirty_now = stage5.tlb_dirty || (write_tlb && stage5.tlb_set == write_tlb_set);

  // lookup result
  logic [1:0]  pvc_good;
  logic        lookup_hit;
  logic        lookup_dirty;
  logic        lookup_allowed;
  logic [19:0] lookup_physical;
  logic [21:0] tlb_mapping;
  logic [1:0]  pvc_failed;
  logic [3:0]  tlb_failed;
  logic        join_found;
  logic [3:0]  join_entry;
  logic        miss_allocate;
  logic        miss_join;
  logic [1:0]  miss_refill_way;

  always_comb begin
    pvc_good    = pvc_tag_hit & ~pvc_data_double;
    pvc_failed  = pvc_tag_double | (pvc_tag_hit & pvc_data_double);
    tlb_failed  = tlb_way_double;
    tlb_mapping = tlb_way_mapping[0];
    for (int w = 3; w >= 0; w--) begin
      if (tlb_way_hit[w]) begin
        tlb_mapping = tlb_way_mapping[w];
      end
    end

    if (stage5.table_mode) begin
      lookup_hit      = |tlb_way_hit;
      lookup_dirty    = tlb_dirty_now;
      lookup_allowed  = stage5.write ? tlb_mapping[21] : tlb_mapping[20];
      lookup_physical = tlb_mapping[19:0];
    end else begin
      lookup_hit      = |pvc_good;
      lookup_dirty    = pvc_dirty_now;
      lookup_allowed  = pvc_good[0] ? pvc_data_bit[0] : pvc_data_bit[1];
      lookup_physical = stage5.page;
    end

    join_found = 1'b0;
    join_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (match5[e] && entry_joinable[e]) begin
        join_found = 1'b1;
        join_entry = 4'(e);
      end
    end
    // the entry allocated in the previous cycle is not yet in the probe
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (follows5 && last_allocate && last_entry == 4'(e) && entry_joinable[e]) begin
        join_found = 1'b1;
        join_entry = last_entry;
      end
    end
  end

  // PVC way for an install: the way already holding the line, the failed
  // way, a way with a broken tag, a free way, then a random one
  logic       pvc_way;
  logic [1:0] tlb_way;
  logic [3:0] tlb_way_free;

  always_comb begin
    if (pvc_tag_hit[0]) begin
      pvc_way = 1'b0;
    end else if (pvc_tag_hit[1]) begin
      pvc_way = 1'b1;
    end else if (stage5.refill) begin
      pvc_way = stage5.refill_way[0];
    end else if (pvc_tag_double[0]) begin
      pvc_way = 1'b0;
    end else if (pvc_tag_double[1]) begin
      pvc_way = 1'b1;
    end else if (!pvc_tag_valid[0]) begin
      pvc_way = 1'b0;
    end else if (!pvc_tag_valid[1]) begin
      pvc_way = 1'b1;
    end else begin
      pvc_way = lfsr[0];
    end

    tlb_way_free = tlb_way_double | ~tlb_way_valid;
    tlb_way      = lfsr[2:1];
    for (int w = 3; w >= 0; w--) begin
      if (tlb_way_free[w]) begin
        tlb_way = 2'(w);
      end
    end
    if (stage5.refill) begin
      tlb_way = stage5.refill_way;
    end
    for (int w = 3; w >= 0; w--) begin
      if (tlb_way_hit[w]) begin
        tlb_way = 2'(w);
      end
    end
  end

  logic [TAG_CODE-1:0] new_tag;

  secded_encode #(
    .DATA_WIDTH (TAG_DATA)
  ) u_tag_code (
    .data     ({stage5.page[19:15], stage5.group, 1'b1}),
    .codeword (new_tag)
  );

  // flush matches
  logic [1:0] pvc_kill;
  logic [3:0] tlb_kill;

  always_comb begin
    case (stage5.scope)
      SCOPE_GROUP: begin
        pvc_kill = pvc_tag_group_hit;
        tlb_kill = tlb_way_group_hit;
      end
      SCOPE_PAGE: begin
        pvc_kill = pvc_tag_hit;
        tlb_kill = tlb_way_hit;
      end
      default: begin
        pvc_kill = pvc_tag_valid;
        tlb_kill = tlb_way_valid;
      end
    endcase
    pvc_kill = pvc_kill | pvc_tag_double;
    tlb_kill = tlb_kill | tlb_way_double;
  end

  // decisions
  logic                  answer_load;
  logic [47:0]           answer_message;
  logic                  answer_hit;
  logic                  write_load;
  logic                  write_load_flush;
  logic                  write_load_tag;
  logic [2*TAG_CODE-1:0] write_load_tag_data;
  logic [1:0]            write_load_data_enable;
  logic [LINE_CODE-1:0]  write_load_data;
  logic [3:0]            write_load_tlb_enable;
  logic [TLB_CODE-1:0]   write_load_tlb_data;
  logic                  sweep_rewind;
  logic [1:0]            corrected_next;
  logic [1:0]            failed_next;

  logic install_stale;

  assign line_entry         = stage5.entry;
  assign install_done_entry = stage5.entry;

  always_comb begin
    install_stale = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (stage5.entry == 4'(e)) begin
        install_stale = entry_stale[e];
      end
    end
  end

  always_comb begin
    answer_load            = 1'b0;
    answer_message         = '0;
    answer_hit             = 1'b0;
    replay_push            = 1'b0;
    replay_push_wait       = 1'b0;
    miss_allocate          = 1'b0;
    miss_join              = 1'b0;
    install_done           = 1'b0;
    install_retry          = 1'b0;
    write_load             = 1'b0;
    write_load_flush       = 1'b0;
    write_load_tag         = 1'b0;
    write_load_tag_data    = pvc_tag_fixed;
    write_load_data_enable = '0;
    write_load_data        = line_data;
    write_load_tlb_enable  = '0;
    write_load_tlb_data    = '0;
    sweep_rewind           = 1'b0;
    corrected_next         = '0;
    failed_next            = '0;

    if (stage5.valid) begin
      case (stage5.kind)
        OP_LOOKUP: begin
          if (!stage5.enable) begin
            answer_load    = 1'b1;
            answer_message = {TYPE_ANSWER, stage5.tag, RESULT_DENY, REASON_DISABLED, 4'b0, 16'b0, 16'b0};
          end else if (lookup_hit) begin
            answer_load = 1'b1;
            answer_hit  = 1'b1;
            if (lookup_allowed) begin
              answer_message = {TYPE_ANSWER, stage5.tag, RESULT_GRANT, REASON_NONE, lookup_physical, 16'b0};
            end else begin
              answer_message = {TYPE_ANSWER, stage5.tag, RESULT_DENY, REASON_NONE, 4'b0, 16'b0, 16'b0};
            end
          end else if (lookup_dirty) begin
            replay_push = 1'b1;
          end else if (join_found && slot_available) begin
            miss_join = 1'b1;
          end else if (!join_found && entry_available && slot_available) begin
            miss_allocate = 1'b1;
          end else begin
            replay_push      = 1'b1;
            replay_push_wait = 1'b1;
          end
        end

        OP_INSTALL: begin
          if (install_stale) begin
            install_done = 1'b1;
          end else if (stage5.table_mode ? tlb_dirty_now : pvc_dirty_now) begin
            install_retry = 1'b1;
          end else begin
            install_done = 1'b1;
            write_load   = 1'b1;
            if (stage5.table_mode) begin
              write_load_tlb_enable = 4'(1 << tlb_way);
              write_load_tlb_data   = line_data[TLB_CODE-1:0];
            end else begin
              write_load_tag         = 1'b1;
              write_load_data_enable = 2'(1 << pvc_way);
              if (pvc_way) begin
                write_load_tag_data = {new_tag, pvc_tag_fixed[TAG_CODE-1:0]};
              end else begin
                write_load_tag_data = {pvc_tag_fixed[2*TAG_CODE-1:TAG_CODE], new_tag};
              end
            end
          end
        end

        OP_FLUSH: begin
          if (pvc_dirty_now || tlb_dirty_now) begin
            sweep_rewind = 1'b1;
          end else if (pvc_kill != '0 || tlb_kill != '0) begin
            write_load            = 1'b1;
            write_load_flush      = 1'b1;
            write_load_tag        = pvc_kill != '0;
            write_load_tag_data   = {pvc_kill[1] ? {TAG_CODE{1'b0}} : pvc_tag_fixed[2*TAG_CODE-1:TAG_CODE],
                                     pvc_kill[0] ? {TAG_CODE{1'b0}} : pvc_tag_fixed[TAG_CODE-1:0]};
            write_load_tlb_enable = tlb_kill;
          end
        end

        default: begin
          case (stage5.target)
            SCRUB_DATA: begin
              if (!pvc_dirty_now && pvc_tag_valid[stage5.way[0]]) begin
                if (pvc_line_double != '0) begin
                  failed_next    = 2'(pvc_line_double[0]) + 2'(pvc_line_double[1]);
                  write_load     = 1'b1;
                  write_load_tag = 1'b1;
                  if (stage5.way[0]) begin
                    write_load_tag_data = {{TAG_CODE{1'b0}}, pvc_tag_fixed[TAG_CODE-1:0]};
                  end else begin
                    write_load_tag_data = {pvc_tag_fixed[2*TAG_CODE-1:TAG_CODE], {TAG_CODE{1'b0}}};
                  end
                end else if (pvc_line_single != '0) begin
                  corrected_next         = 2'(pvc_line_single[0]) + 2'(pvc_line_single[1]);
                  write_load             = 1'b1;
                  write_load_data_enable = 2'(1 << stage5.way[0]);
                  write_load_data        = pvc_line_fixed;
                end
              end
            end

            SCRUB_TAG: begin
              if (!pvc_dirty_now && (pvc_tag_single != '0 || pvc_tag_double != '0)) begin
                corrected_next      = 2'(pvc_tag_single[0]) + 2'(pvc_tag_single[1]);
                failed_next         = 2'(pvc_tag_double[0]) + 2'(pvc_tag_double[1]);
                write_load          = 1'b1;
                write_load_tag      = 1'b1;
                write_load_tag_data = {pvc_tag_double[1] ? {TAG_CODE{1'b0}} : pvc_tag_fixed[2*TAG_CODE-1:TAG_CODE],
                                       pvc_tag_double[0] ? {TAG_CODE{1'b0}} : pvc_tag_fixed[TAG_CODE-1:0]};
              end
            end

            default: begin
              if (!tlb_dirty_now && tlb_way_double[stage5.way]) begin
                failed_next           = 2'd1;
                write_load            = 1'b1;
                write_load_tlb_enable = 4'(1 << stage5.way);
              end else if (!tlb_dirty_now && tlb_way_single[stage5.way]) begin
                corrected_next        = 2'd1;
                write_load            = 1'b1;
                write_load_tlb_enable = 4'(1 << stage5.way);
                write_load_tlb_data   = tlb_scrub_fixed;
              end
            end
          endcase
        end
      endcase
    end
  end

  // miss record
  always_comb begin
    miss_refill_way = '0;
    if (stage5.table_mode) begin
      for (int w = 3; w >= 0; w--) begin
        if (tlb_failed[w]) begin
          miss_refill_way = 2'(w);
        end
      end
    end else begin
      miss_refill_way = {1'b0, !pvc_failed[0]};
    end
  end

  always_comb begin
    miss            = '0;
    miss.allocate   = miss_allocate;
    miss.attach     = miss_join;
    miss.entry      = join_entry;
    miss.table_mode = stage5.table_mode;
    miss.group      = stage5.group;
    miss.page       = stage5.page;
    miss.address    = address5;
    miss.tag        = stage5.tag;
    miss.write      = stage5.write;
    miss.phase      = stage5.phase;
    miss.refill     = stage5.table_mode ? tlb_failed != '0 : pvc_failed != '0;
    miss.refill_way = miss_refill_way;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_allocate   <= 1'b0;
      last_entry      <= '0;
      corrected_words <= '0;
      failed_words    <= '0;
    end else begin
      last_allocate   <= miss_allocate && !clear;
      last_entry      <= free_entry;
      corrected_words <= corrected_next;
      failed_words    <= failed_next;
    end
  end

  // array write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid       <= 1'b0;
      write_flush       <= 1'b0;
      write_pvc_set     <= '0;
      write_tlb_set     <= '0;
      write_tag         <= 1'b0;
      write_tag_data    <= '0;
      write_data_enable <= '0;
      write_data        <= '0;
      write_tlb_enable  <= '0;
      write_tlb_data    <= '0;
    end else begin
      write_valid       <= write_load && !clear;
      write_flush       <= write_load_flush;
      write_pvc_set     <= stage5.pvc_set;
      write_tlb_set     <= stage5.tlb_set;
      write_tag         <= write_load_tag;
      write_tag_data    <= write_load_tag_data;
      write_data_enable <= write_load_data_enable;
      write_data        <= write_load_data;
      write_tlb_enable  <= write_load_tlb_enable;
      write_tlb_data    <= write_load_tlb_data;
    end
  end

  // ===========================================================================
  // Cycle 6: answer port, with a skid queue behind it
  // ===========================================================================

  localparam int SKID_DEPTH = 8;

  logic                  stage6_valid;
  logic [47:0]           stage6_message;
  logic                  stage6_phase;
  logic                  stage6_hit;
  logic [2:0]            stage6_age;
  logic                  stage6_delayed;
  logic [47:0]           skid_message [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_phase;
  logic [2:0]            skid_head;
  logic [2:0]            skid_tail;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  answered_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid   <= 1'b0;
      stage6_message <= '0;
      stage6_phase   <= 1'b0;
      stage6_hit     <= 1'b0;
      stage6_age     <= '0;
      stage6_delayed <= 1'b0;
    end else begin
      stage6_valid   <= answer_load && !clear;
      stage6_message <= answer_message;
      stage6_phase   <= stage5.phase;
      stage6_hit     <= answer_hit;
      stage6_age     <= (stage5.age == 3'd7) ? 3'd7 : stage5.age + 3'd1;
      stage6_delayed <= stage5.delayed;
    end
  end

  assign answer_valid   = skid_count != 0 || stage6_valid;
  assign answer_data    = (skid_count != 0) ? skid_message[skid_head] : stage6_message;
  assign answered_phase = (skid_count != 0) ? skid_phase[skid_head] : stage6_phase;
  assign skid_pop       = answer_grant && skid_count != 0;
  assign skid_push      = stage6_valid && (skid_count != 0 || !answer_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_message <= '{default: '0};
      skid_phase   <= '0;
      skid_head    <= '0;
      skid_tail    <= '0;
      skid_count   <= '0;
    end else if (clear) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_message[skid_tail] <= stage6_message;
        skid_phase[skid_tail]   <= stage6_phase;
        skid_tail               <= skid_tail + 3'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 3'd1;
      end
      skid_count <= skid_count + 4'(skid_push) - 4'(skid_pop);
    end
  end

  // ===========================================================================
  // Flush ordering
  // ===========================================================================

  logic [1:0] answered;
  logic       flush_in_flight;
  logic [8:0] sweep_next;

  // requests popped and not yet answered, counted per flush phase
  always_comb begin
    answered = '0;
    if (answer_grant) begin
      answered[answered_phase] = 1'b1;
    end
    if (slot_answer_done) begin
      answered[slot_answer_phase] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_phase <= 1'b0;
      outstanding   <= '0;
    end else if (clear) begin
      current_phase <= 1'b0;
      outstanding   <= '0;
    end else begin
      if (pop_flush) begin
        current_phase <= !current_phase;
      end
      for (int p = 0; p < 2; p++) begin
        outstanding[p] <= outstanding[p] + 6'(pop_request && current_phase == 1'(p)) - 6'(answered[p]);
      end
    end
  end

  assign flush_in_flight = (stage2.valid && stage2.kind == OP_FLUSH) || (stage3.valid && stage3.kind == OP_FLUSH)
                           || (stage4.valid && stage4.kind == OP_FLUSH) || (stage5.valid && stage5.kind == OP_FLUSH)
                           || (write_valid && write_flush);

  always_comb begin
    // a rewind to the set being issued again needs no change
    sweep_next = sweep_index + 9'(slot_flush);
    if (sweep_rewind && stage5.index < sweep_index) begin
      sweep_next = stage5.index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active   <= 1'b0;
      flush_sweeping <= 1'b0;
      flush_scope    <= SCOPE_ALL;
      flush_tag      <= '0;
      flush_group    <= '0;
      flush_page     <= '0;
      flush_phase    <= 1'b0;
      sweep_index    <= '0;
    end else if (clear) begin
      flush_active   <= 1'b0;
      flush_sweeping <= 1'b0;
    end else if (pop_flush) begin
      flush_active   <= 1'b1;
      flush_sweeping <= 1'b1;
      flush_scope    <= (req_data[29:28] == 2'b11) ? SCOPE_ALL : req_data[29:28];
      flush_tag      <= req_data[27:23];
      flush_group    <= req_data[22:20];
      flush_page     <= req_data[19:0];
      flush_phase    <= current_phase;
      sweep_index    <= '0;
    end else begin
      sweep_index <= sweep_next;
      if (flush_sweeping && !flush_issue && !flush_in_flight) begin
        flush_sweeping <= 1'b0;
      end
      if (flush_answer_grant) begin
        flush_active <= 1'b0;
      end
    end
  end

  assign flush_answer_valid = flush_active && !flush_sweeping && outstanding[flush_phase] == '0;
  assign flush_answer_data  = {TYPE_ANSWER, flush_tag, RESULT_FLUSH, REASON_NONE, 4'b0, 16'b0, 16'b0};

  // ===========================================================================
  // Initialization sweep and replacement
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= '0;
    end else if (clear) begin
      init_index <= '0;
    end else if (slot_init) begin
      init_index <= init_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hace1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // the assertions sample the reset; it is never used as data
  /* verilator lint_off SYNCASYNCNET */

  // a hit that met no contention leaves in cycle 6 after its pop
  property hit_latency;
    @(posedge clk) disable iff (!rst_n)
      (stage6_valid && stage6_hit && !stage6_delayed && skid_count == 0 && answer_grant) |-> stage6_age == 3'd6;
  endproperty

  // one line never sits in two ways of a set
  property single_way_lookup;
    @(posedge clk) disable iff (!rst_n)
      (stage5.valid && stage5.kind == OP_LOOKUP) |-> (pvc_tag_hit != 2'b11 && $onehot0(tlb_way_hit));
  endproperty

  property single_way_install;
    @(posedge clk) disable iff (!rst_n)
      (stage5.valid && stage5.kind == OP_INSTALL && write_load)
        |-> (stage5.table_mode ? (tlb_way_hit & ~write_load_tlb_enable) == '0
                               : (pvc_tag_hit & ~write_load_data_enable) == '0);
  endproperty

  assert property (hit_latency);
  assert property (single_way_lookup);
  assert property (single_way_install);

  /* verilator lint_on SYNCASYNCNET */

endmodule
