// ===========================================================================
// miss_engine.sv : miss entries, request table, walker and fill check
// ===========================================================================

module miss_engine
  import esino_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  // key probe in cycle 4
  input  logic [KEY_WIDTH-1:0]    probe_key,
  output logic [MISS_ENTRIES-1:0] probe_match,

  // entry state for cycle 5
  output logic [MISS_ENTRIES-1:0] entry_joinable,
  output logic [MISS_ENTRIES-1:0] entry_stale,
  output logic                    entry_available,
  output logic [3:0]              free_entry,
  output logic                    slot_available,

  // miss from cycle 5
  input  miss_t                   miss,

  // flush
  input  logic                    flush_mark,

  // installs
  output install_t                install,
  input  logic                    install_grant,
  input  logic                    install_done,
  input  logic                    install_retry,
  input  logic [3:0]              install_done_entry,
  input  logic [3:0]              line_entry,
  output logic [LINE_CODE-1:0]    line_data,

  // fill queue
  input  logic                    fill_valid,
  // type and reserved bits of the header are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             fill_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_CODE-1:0]    fill_data,
  output logic                    fill_pop,

  // Fetch messages
  output logic                    fetch_valid,
  output logic [47:0]             fetch_data,
  input  logic                    fetch_grant,

  // answers from the line buffers
  output logic                    answer_valid,
  output logic [47:0]             answer_data,
  output logic                    answer_phase,
  input  logic                    answer_grant
);

  localparam logic [1:0] ENTRY_FREE  = 2'd0;
  localparam logic [1:0] ENTRY_FETCH = 2'd1;
  localparam logic [1:0] ENTRY_WAIT  = 2'd2;
  localparam logic [1:0] ENTRY_READY = 2'd3;

  // ===========================================================================
  // Entries and request slots
  // ===========================================================================

  logic [1:0]           state [MISS_ENTRIES];
  logic                 stale [MISS_ENTRIES];
  logic                 table_kind [MISS_ENTRIES];
  logic                 level [MISS_ENTRIES];
  logic [2:0]           group [MISS_ENTRIES];
  logic [19:0]          page [MISS_ENTRIES];
  logic [31:0]          address [MISS_ENTRIES];
  logic [1:0]           fetch_number [MISS_ENTRIES];
  logic [1:0]           retries [MISS_ENTRIES];
  logic                 refill [MISS_ENTRIES];
  logic [1:0]           refill_way [MISS_ENTRIES];
  logic                 deny [MISS_ENTRIES];
  logic [2:0]           reason [MISS_ENTRIES];
  logic [LINE_CODE-1:0] line [MISS_ENTRIES];
  logic                 install_pending [MISS_ENTRIES];
  logic                 install_busy [MISS_ENTRIES];

  logic [SLOTS-1:0]     slot_valid;
  logic [3:0]           slot_entry [SLOTS];
  logic [4:0]           slot_tag [SLOTS];
  logic [SLOTS-1:0]     slot_write;
  logic [6:0]           slot_page [SLOTS];
  logic [SLOTS-1:0]     slot_phase;

  // ===========================================================================
  // Probe and free lists
  // ===========================================================================

  logic [MISS_ENTRIES-1:0] entry_free;
  logic [KEY_WIDTH-1:0]    entry_key [MISS_ENTRIES];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_key[e]      = {table_kind[e], group[e], page[e][19:7], table_kind[e] ? page[e][6:0] : 7'b0};
      entry_free[e]     = state[e] == ENTRY_FREE;
      entry_joinable[e] = !entry_free[e] && !stale[e];
      entry_stale[e]    = stale[e];
      probe_match[e]    = entry_joinable[e] && entry_key[e] == probe_key;
    end
  end

  always_comb begin
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_entry = 4'(e);
      end
    end
  end

  assign entry_available = |entry_free;

  logic [4:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 5'(s);
      end
    end
  end

  assign slot_available = ~&slot_valid;

  // ===========================================================================
  // Fill check: register, syndromes, correction
  // ===========================================================================

  localparam int WORD_CHECKS = secded_checks(WORD_DATA);

  logic                   fill_stage1;
  logic [13:6]            fill_header1;
  logic [LINE_CODE-1:0]   fill_data1;
  logic                   fill_stage2;
  logic [13:6]            fill_header2;
  logic [LINE_CODE-1:0]   fill_data2;
  logic [WORD_CHECKS-1:0] fill_syndrome [2];
  logic [1:0]             fill_parity;
  logic [WORD_CHECKS-1:0] fill_syndrome2 [2];
  logic [1:0]             fill_parity2;
  logic                   fill_stage3;
  logic [13:6]            fill_header3;
  logic [LINE_CODE-1:0]   fill_fixed;
  logic [LINE_CODE-1:0]   fill_fixed3;
  logic [1:0]             fill_double;

  // corrected fill words are not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             fill_single;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             fill_double3;

  // Fills are always taken, because an entry only fetches into its own buffer.
  assign fill_pop = fill_valid & ~clear;

  for (genvar k = 0; k < 2; k++) begin : g_fill_word
    secded_syndrome #(
      .DATA_WIDTH (WORD_DATA)
    ) u_syndrome (
      .codeword     (fill_data1[WORD_CODE*k +: WORD_CODE]),
      .syndrome     (fill_syndrome[k]),
      .parity_error (fill_parity[k])
    );

    secded_correct #(
      .DATA_WIDTH (WORD_DATA)
    ) u_correct (
      .codeword     (fill_data2[WORD_CODE*k +: WORD_CODE]),
      .syndrome     (fill_syndrome2[k]),
      .parity_error (fill_parity2[k]),
      .corrected    (fill_fixed[WORD_CODE*k +: WORD_CODE]),
      .single       (fill_single[k]),
      .double       (fill_double[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage1    <= 1'b0;
      fill_header1   <= '0;
      fill_data1     <= '0;
      fill_stage2    <= 1'b0;
      fill_header2   <= '0;
      fill_data2     <= '0;
      fill_syndrome2 <= '{default: '0};
      fill_parity2   <= '0;
      fill_stage3    <= 1'b0;
      fill_header3   <= '0;
      fill_fixed3    <= '0;
      fill_double3   <= '0;
    end else begin
      fill_stage1    <= fill_pop;
      fill_header1   <= fill_header[13:6];
      fill_data1     <= fill_data;
      fill_stage2    <= fill_stage1 & ~clear;
      fill_header2   <= fill_header1;
      fill_data2     <= fill_data1;
      fill_syndrome2 <= fill_syndrome;
      fill_parity2   <= fill_parity;
      fill_stage3    <= fill_stage2 & ~clear;
      fill_header3   <= fill_header2;
      fill_fixed3    <= fill_fixed;
      fill_double3   <= fill_double;
    end
  end

  // ===========================================================================
  // Fill outcome
  // ===========================================================================

  logic [3:0]          fill_entry;
  logic [1:0]          fill_number;
  logic                fill_failed;
  logic                fill_word;
  logic                fill_match;
  logic                fill_bad;
  logic                table_valid;
  logic [19:0]         table_page;
  logic [19:0]         next_table;
  logic [TLB_DATA-1:0] tlb_entry;
  logic [TLB_CODE-1:0] tlb_code;

  assign fill_word   = fill_header3[13];
  assign fill_entry  = fill_header3[12:9];
  assign fill_number = fill_header3[8:7];
  assign fill_failed = fill_header3[6];
  assign fill_bad    = fill_word ? fill_double3[0] : |fill_double3;
  assign table_valid = fill_fixed3[0];
  assign table_page  = fill_fixed3[31:12];

  logic [19:0]         fill_page;
  logic [2:0]          fill_group;
  logic [19:0]         entry_page2;
  logic [2:0]          entry_group2;

  always_comb begin
    fill_match = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (fill_entry == 4'(e)) begin
        fill_match = fill_stage3 && state[e] == ENTRY_WAIT && fetch_number[e] == fill_number
                     && table_kind[e] == fill_word;
      end
    end
  end

  // page and group of the entry, read one cycle ahead
  always_comb begin
    entry_page2  = '0;
    entry_group2 = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (fill_header2[12:9] == 4'(e)) begin
        entry_page2  = page[e];
        entry_group2 = group[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_page  <= '0;
      fill_group <= '0;
    end else begin
      fill_page  <= entry_page2;
      fill_group <= entry_group2;
    end
  end

  // second-level address and the IOTLB codeword
  assign next_table = table_page + {19'b0, fill_page[9]};
  assign tlb_entry  = {fill_fixed3[2], fill_fixed3[1], table_page, fill_page[19:8], fill_group, 1'b1};

  secded_encode #(
    .DATA_WIDTH (TLB_DATA)
  ) u_tlb_code (
    .data     (tlb_entry),
    .codeword (tlb_code)
  );

  // outcome registered, applied in the next cycle if the entry still waits
  logic                 apply_valid;
  logic [3:0]           apply_entry;
  logic                 apply_failed;
  logic                 apply_bad;
  logic                 apply_valid_word;
  logic [LINE_CODE-1:0] apply_line;
  logic [31:0]          apply_address;
  logic                 apply_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid      <= 1'b0;
      apply_entry      <= '0;
      apply_failed     <= 1'b0;
      apply_bad        <= 1'b0;
      apply_valid_word <= 1'b0;
      apply_line       <= '0;
      apply_address    <= '0;
    end else begin
      apply_valid      <= fill_match & ~clear;
      apply_entry      <= fill_entry;
      apply_failed     <= fill_failed;
      apply_bad        <= fill_bad;
      apply_valid_word <= table_valid;
      apply_line       <= fill_word ? {{(LINE_CODE - TLB_CODE){1'b0}}, tlb_code} : fill_fixed3;
      apply_address    <= {next_table, fill_page[8:0], 3'b0};
    end
  end

  always_comb begin
    apply_match = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (apply_entry == 4'(e) && state[e] == ENTRY_WAIT) begin
        apply_match = apply_valid;
      end
    end
  end

  // ===========================================================================
  // Fetch messages
  // ===========================================================================

  logic        fetch_pick;
  logic [3:0]  fetch_entry;
  logic        fetch_load;
  logic [15:0] fetch_header;
  logic [31:0] fetch_address;

  always_comb begin
    fetch_pick    = 1'b0;
    fetch_entry   = '0;
    fetch_header  = '0;
    fetch_address = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == ENTRY_FETCH) begin
        fetch_pick    = 1'b1;
        fetch_entry   = 4'(e);
        fetch_header  = {TYPE_FETCH, table_kind[e], 4'(e), fetch_number[e] + 2'd1, 7'b0};
        fetch_address = address[e];
      end
    end
  end

  assign fetch_load = fetch_pick & (~fetch_valid | fetch_grant) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_data  <= '0;
    end else if (clear) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= 1'b1;
      fetch_data  <= {fetch_header, fetch_address};
    end else if (fetch_grant) begin
      fetch_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Answers: pick a slot, form the answer, hold it for the port
  // ===========================================================================

  logic [SLOTS-1:0] slot_ready;
  logic             pick_valid;
  logic [4:0]       pick_slot;
  logic             pick_load;
  logic             form_valid;
  logic [3:0]       form_entry;
  logic [4:0]       form_tag;
  logic             form_write;
  logic [6:0]       form_page;
  logic             form_phase;
  logic             form_load;
  logic             read_valid;
  logic             read_load;
  logic [63:0]      read_word;
  logic [21:0]      read_mapping;
  logic             read_table;
  logic [12:0]      read_line_page;
  logic             read_deny;
  logic [2:0]       read_reason;
  logic [4:0]       read_tag;
  logic             read_write;
  logic [6:0]       read_page;
  logic             read_phase;

  logic [SLOTS-1:0] slot_ready_next;
  logic [SLOTS-1:0] slot_ready_late;

  // Readiness is registered to shorten the pick. A slot picked in the
  // previous cycle is already invalid, so masking with the valid bits keeps
  // it from being picked twice.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready_next[s] = 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (slot_entry[s] == 4'(e) && state[e] == ENTRY_READY) begin
          slot_ready_next[s] = slot_valid[s];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready_late <= '0;
    end else begin
      slot_ready_late <= slot_ready_next;
    end
  end

  always_comb begin
    slot_ready = slot_ready_late & slot_valid;
    pick_valid = |slot_ready;
    pick_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s]) begin
        pick_slot = 5'(s);
      end
    end
  end

  assign form_load = form_valid & (~read_valid | read_load);
  assign pick_load = pick_valid & (~form_valid | form_load) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      form_entry <= '0;
      form_tag   <= '0;
      form_write <= 1'b0;
      form_page  <= '0;
      form_phase <= 1'b0;
    end else if (clear) begin
      form_valid <= 1'b0;
    end else if (pick_load) begin
      form_valid <= 1'b1;
      form_entry <= slot_entry[pick_slot];
      form_tag   <= slot_tag[pick_slot];
      form_write <= slot_write[pick_slot];
      form_page  <= slot_page[pick_slot];
      form_phase <= slot_phase[pick_slot];
    end else if (form_load) begin
      form_valid <= 1'b0;
    end
  end

  // entry read: the data word that holds the bit, or the IOTLB mapping
  logic [WORD_DATA-1:0] form_word;
  logic [21:0]          form_mapping;
  logic                 form_table;
  logic [12:0]          form_line_page;
  logic                 form_deny;
  logic [2:0]           form_reason;

  always_comb begin
    form_word      = '0;
    form_mapping   = '0;
    form_table     = 1'b0;
    form_line_page = '0;
    form_deny      = 1'b0;
    form_reason    = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (form_entry == 4'(e)) begin
        form_word      = form_page[6] ? line[e][WORD_CODE +: WORD_DATA] : line[e][WORD_DATA-1:0];
        form_mapping   = line[e][TLB_PHYS +: 22];
        form_table     = table_kind[e];
        form_line_page = page[e][19:7];
        form_deny      = deny[e];
        form_reason    = reason[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_word      <= '0;
      read_mapping   <= '0;
      read_table     <= 1'b0;
      read_line_page <= '0;
      read_deny      <= 1'b0;
      read_reason    <= '0;
      read_tag       <= '0;
      read_write     <= 1'b0;
      read_page      <= '0;
      read_phase     <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
    end else if (form_load) begin
      read_valid     <= 1'b1;
      read_word      <= form_word;
      read_mapping   <= form_mapping;
      read_table     <= form_table;
      read_line_page <= form_line_page;
      read_deny      <= form_deny;
      read_reason    <= form_reason;
      read_tag       <= form_tag;
      read_write     <= form_write;
      read_page      <= form_page;
      read_phase     <= form_phase;
    end else if (read_load) begin
      read_valid <= 1'b0;
    end
  end

  // answer
  logic        read_allowed;
  logic [19:0] read_physical;
  logic [47:0] read_message;

  // The two-entry answer queue takes a new answer whenever it is not full,
  // so the grant of the answer port does not reach back into the entries.
  logic [47:0] queue_message [2];
  logic        queue_phase [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;

  assign read_load     = read_valid & (queue_count != 2'd2);
  assign read_allowed  = read_table ? (read_write ? read_mapping[21] : read_mapping[20]) : read_word[read_page[5:0]];
  assign read_physical = read_table ? read_mapping[19:0] : {read_line_page, read_page};

  always_comb begin
    if (read_deny) begin
      read_message = {TYPE_ANSWER, read_tag, RESULT_DENY, read_reason, 4'b0, 16'b0, 16'b0};
    end else if (read_allowed) begin
      read_message = {TYPE_ANSWER, read_tag, RESULT_GRANT, REASON_NONE, read_physical, 16'b0};
    end else begin
      read_message = {TYPE_ANSWER, read_tag, RESULT_DENY, REASON_NONE, 4'b0, 16'b0, 16'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_message <= '{default: '0};
      queue_phase   <= '{default: 1'b0};
      queue_count   <= '0;
      queue_head    <= 1'b0;
      queue_tail    <= 1'b0;
    end else if (clear) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (read_load) begin
        queue_message[queue_tail] <= read_message;
        queue_phase[queue_tail]   <= read_phase;
        queue_tail                <= !queue_tail;
      end
      if (answer_grant) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(read_load) - 2'(answer_grant);
    end
  end

  assign answer_valid = queue_count != '0;
  assign answer_data  = queue_message[queue_head];
  assign answer_phase = queue_phase[queue_head];

  // ===========================================================================
  // Request slots
  // ===========================================================================

  logic       slot_take;
  logic [3:0] slot_take_entry;

  assign slot_take       = miss.allocate | miss.attach;
  assign slot_take_entry = miss.allocate ? free_entry : miss.entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_entry <= '{default: '0};
      slot_tag   <= '{default: '0};
      slot_write <= '0;
      slot_page  <= '{default: '0};
      slot_phase <= '0;
    end else if (clear) begin
      slot_valid <= '0;
    end else begin
      if (pick_load) begin
        slot_valid[pick_slot] <= 1'b0;
      end
      if (slot_take) begin
        slot_valid[free_slot] <= 1'b1;
        slot_entry[free_slot] <= slot_take_entry;
        slot_tag[free_slot]   <= miss.tag;
        slot_write[free_slot] <= miss.write;
        slot_page[free_slot]  <= miss.page[6:0];
        slot_phase[free_slot] <= miss.phase;
      end
    end
  end

  // ===========================================================================
  // Entry state
  // ===========================================================================

  logic [MISS_ENTRIES-1:0] entry_waited;
  logic [MISS_ENTRIES-1:0] entry_release;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_waited[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] && slot_entry[s] == 4'(e)) begin
          entry_waited[e] = 1'b1;
        end
      end
      // a stale entry drops its install
      entry_release[e] = state[e] == ENTRY_READY && !(install_pending[e] && !stale[e]) && !install_busy[e]
                         && !entry_waited[e] && !(miss.attach && miss.entry == 4'(e))
                         && !(form_valid && form_entry == 4'(e));
    end
  end

  always_comb begin
    install = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (install_pending[e] && !install_busy[e] && !stale[e]) begin
        install.request    = 1'b1;
        install.entry      = 4'(e);
        install.table_mode = table_kind[e];
        install.group      = group[e];
        install.page       = page[e];
        install.refill     = refill[e];
        install.refill_way = refill_way[e];
      end
    end
  end

  always_comb begin
    line_data = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (line_entry == 4'(e)) begin
        line_data = line[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= '{default: ENTRY_FREE};
      stale           <= '{default: 1'b0};
      table_kind      <= '{default: 1'b0};
      level           <= '{default: 1'b0};
      group           <= '{default: '0};
      page            <= '{default: '0};
      address         <= '{default: '0};
      fetch_number    <= '{default: '0};
      retries         <= '{default: '0};
      refill          <= '{default: 1'b0};
      refill_way      <= '{default: '0};
      deny            <= '{default: 1'b0};
      reason          <= '{default: '0};
      line            <= '{default: '0};
      install_pending <= '{default: 1'b0};
      install_busy    <= '{default: 1'b0};
    end else if (clear) begin
      // A link reset frees every entry but keeps the fetch numbers, so a
      // late Fill from before the reset matches no waiting fetch.
      state           <= '{default: ENTRY_FREE};
      install_pending <= '{default: 1'b0};
      install_busy    <= '{default: 1'b0};
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        // release once answered and installed
        if (entry_release[e]) begin
          state[e] <= ENTRY_FREE;
        end

        // flush
        if (flush_mark && state[e] != ENTRY_FREE) begin
          stale[e] <= 1'b1;
        end

        // Fetch sent
        if (fetch_load && fetch_entry == 4'(e)) begin
          state[e]        <= ENTRY_WAIT;
          fetch_number[e] <= fetch_number[e] + 2'd1;
        end

        // install slot
        if (install_grant && install.entry == 4'(e)) begin
          install_busy[e] <= 1'b1;
        end
        if ((install_done || install_retry) && install_done_entry == 4'(e)) begin
          install_busy[e] <= 1'b0;
        end
        if (install_done && install_done_entry == 4'(e)) begin
          install_pending[e] <= 1'b0;
        end

        // allocation
        if (miss.allocate && free_entry == 4'(e)) begin
          state[e]           <= ENTRY_FETCH;
          stale[e]           <= 1'b0;
          table_kind[e]      <= miss.table_mode;
          level[e]           <= 1'b0;
          group[e]           <= miss.group;
          page[e]            <= miss.page;
          address[e]         <= miss.address;
          retries[e]         <= '0;
          refill[e]          <= miss.refill;
          refill_way[e]      <= miss.refill_way;
          deny[e]            <= 1'b0;
          reason[e]          <= REASON_NONE;
          install_pending[e] <= 1'b0;
        end

        // fill
        if (apply_match && apply_entry == 4'(e)) begin
          if (apply_failed) begin
            state[e]  <= ENTRY_READY;
            deny[e]   <= 1'b1;
            reason[e] <= REASON_ERROR;
          end else if (apply_bad) begin
            if (retries[e] < 2'(REFETCH_LIMIT)) begin
              state[e]   <= ENTRY_FETCH;
              retries[e] <= retries[e] + 2'd1;
            end else begin
              state[e]  <= ENTRY_READY;
              deny[e]   <= 1'b1;
              reason[e] <= REASON_ERROR;
            end
          end else if (!table_kind[e]) begin
            state[e]           <= ENTRY_READY;
            line[e]            <= apply_line;
            install_pending[e] <= 1'b1;
          end else if (!apply_valid_word) begin
            state[e]  <= ENTRY_READY;
            deny[e]   <= 1'b1;
            reason[e] <= REASON_INVALID;
          end else if (!level[e]) begin
            state[e]   <= ENTRY_FETCH;
            level[e]   <= 1'b1;
            retries[e] <= '0;
            address[e] <= apply_address;
          end else begin
            state[e]           <= ENTRY_READY;
            line[e]            <= apply_line;
            install_pending[e] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
