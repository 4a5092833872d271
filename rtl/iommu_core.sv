// ===========================================================================
// iommu_core.sv : core of the IOMMU, lookups, misses and state
// ===========================================================================

module iommu_core
  import esino_pkg::*;
#(
  parameter int MISS_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst,
  input  logic         mbist_en,

  // request queue
  input  logic         req_valid,
  input  logic [31:0]  req_data,
  output logic         req_pop,

  // fill queue
  input  logic         fill_valid,
  input  logic [15:0]  fill_header,
  input  logic [143:0] fill_data,
  output logic         fill_pop,

  // answer queue
  input  logic         ans_ready,
  output logic         ans_push,
  output logic [47:0]  ans_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_bad_addr,

  // state
  output logic [1:0]   core_state,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ===========================================================================
  // Core state
  // ===========================================================================

  logic       bist_selected;
  logic       init_done;
  logic       initialize;
  logic       running;
  logic       ready_pending;

  assign initialize = core_state == STATE_INIT && !link_rst;
  assign running    = core_state == STATE_RUNNING && !link_rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state    <= STATE_RESET;
      bist_selected <= 1'b0;
      ready_pending <= 1'b0;
    end else begin
      case (core_state)
        STATE_RESET: begin
          core_state    <= STATE_INIT;
          bist_selected <= mbist_en;
        end
        STATE_INIT: begin
          if (initialize && init_done) begin
            core_state    <= bist_selected ? STATE_BIST : STATE_RUNNING;
            ready_pending <= !bist_selected;
          end
        end
        STATE_RUNNING: begin
          if (link_rst) begin
            core_state    <= STATE_INIT;
            ready_pending <= 1'b0;
          end else if (ans_ready) begin
            ready_pending <= 1'b0;
          end
        end
        default: begin
          core_state <= STATE_BIST;
        end
      endcase
    end
  end

  // ===========================================================================
  // Group table and registers
  // ===========================================================================

  logic        master_write;
  logic        group_write;
  logic [3:0]  table_index;
  logic [20:0] table_wdata;
  logic [3:0]  read_master;
  logic [20:0] read_group;
  logic [3:0]  lookup_master;
  logic        master_enable;
  logic [2:0]  master_group;
  logic        table_mode;
  logic [19:0] group_base;
  logic        upset;
  logic [31:0] scrub_interval;
  logic        scrub_restart;
  logic [1:0]  corrected_words;
  logic [1:0]  failed_words;

  group_table u_group_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .master_write  (master_write),
    .group_write   (group_write),
    .write_index   (table_index),
    .write_data    (table_wdata),
    .read_index    (table_index),
    .read_master   (read_master),
    .read_group    (read_group),
    .master        (lookup_master),
    .master_enable (master_enable),
    .group         (master_group),
    .table_mode    (table_mode),
    .base          (group_base),
    .upset         (upset)
  );

  core_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_bad_addr    (reg_bad_addr),
    .master_write    (master_write),
    .group_write     (group_write),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .read_master     (read_master),
    .read_group      (read_group),
    .scrub_interval  (scrub_interval),
    .scrub_restart   (scrub_restart),
    .corrected_words (corrected_words),
    .failed_words    (failed_words),
    .upset           (upset)
  );

  // ===========================================================================
  // Scrubber
  // ===========================================================================

  logic       scrub_request;
  logic [1:0] scrub_target;
  logic [1:0] scrub_way;
  logic [7:0] scrub_set;
  logic       scrub_grant;

  scrubber u_scrubber (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (running),
    .interval (scrub_interval),
    .restart  (scrub_restart),
    .request  (scrub_request),
    .target   (scrub_target),
    .way      (scrub_way),
    .set      (scrub_set),
    .grant    (scrub_grant)
  );

  // ===========================================================================
  // Arrays
  // ===========================================================================

  bist_bus_t bist;
  logic [10:0] bist_fail;

  logic [7:0]            pvc_set;
  logic                  pvc_tag_enable;
  logic                  pvc_tag_write;
  logic [2*TAG_CODE-1:0] pvc_tag_wdata;
  logic [1:0]            pvc_data_enable;
  logic                  pvc_data_write;
  logic [LINE_CODE-1:0]  pvc_data_wdata;
  logic [2:0]            pvc_compare_group;
  logic [4:0]            pvc_compare_page;
  logic [6:0]            pvc_bit_index;
  logic                  pvc_scrub_way;
  logic [1:0]            pvc_tag_valid;
  logic [1:0]            pvc_tag_hit;
  logic [1:0]            pvc_tag_group_hit;
  logic [1:0]            pvc_tag_single;
  logic [1:0]            pvc_tag_double;
  logic [2*TAG_CODE-1:0] pvc_tag_fixed;
  logic [1:0]            pvc_data_bit;
  logic [1:0]            pvc_data_double;
  logic [1:0]            pvc_line_single;
  logic [1:0]            pvc_line_double;
  logic [LINE_CODE-1:0]  pvc_line_fixed;

  pvc u_pvc (
    .clk           (clk),
    .rst_n         (rst_n),
    .set           (pvc_set),
    .tag_enable    (pvc_tag_enable),
    .tag_write     (pvc_tag_write),
    .tag_wdata     (pvc_tag_wdata),
    .data_enable   (pvc_data_enable),
    .data_write    (pvc_data_write),
    .data_wdata    (pvc_data_wdata),
    .compare_group (pvc_compare_group),
    .compare_page  (pvc_compare_page),
    .bit_index     (pvc_bit_index),
    .scrub_way     (pvc_scrub_way),
    .tag_valid     (pvc_tag_valid),
    .tag_hit       (pvc_tag_hit),
    .tag_group_hit (pvc_tag_group_hit),
    .tag_single    (pvc_tag_single),
    .tag_double    (pvc_tag_double),
    .tag_fixed     (pvc_tag_fixed),
    .data_bit      (pvc_data_bit),
    .data_double   (pvc_data_double),
    .line_single   (pvc_line_single),
    .line_double   (pvc_line_double),
    .line_fixed    (pvc_line_fixed),
    .bist          (bist),
    .bist_fail     (bist_fail[6:0])
  );

  logic [7:0]          tlb_set;
  logic [3:0]          tlb_way_enable;
  logic                tlb_way_write;
  logic [TLB_CODE-1:0] tlb_wdata;
  logic [2:0]          tlb_compare_group;
  logic [11:0]         tlb_compare_page;
  logic [1:0]          tlb_scrub_way;
  logic [3:0]          tlb_way_valid;
  logic [3:0]          tlb_way_hit;
  logic [3:0]          tlb_way_group_hit;
  logic [3:0]          tlb_way_single;
  logic [3:0]          tlb_way_double;
  logic [21:0]         tlb_way_mapping [4];
  logic [TLB_CODE-1:0] tlb_scrub_fixed;

  iotlb u_iotlb (
    .clk           (clk),
    .rst_n         (rst_n),
    .set           (tlb_set),
    .way_enable    (tlb_way_enable),
    .way_write     (tlb_way_write),
    .wdata         (tlb_wdata),
    .compare_group (tlb_compare_group),
    .compare_page  (tlb_compare_page),
    .scrub_way     (tlb_scrub_way),
    .way_valid     (tlb_way_valid),
    .way_hit       (tlb_way_hit),
    .way_group_hit (tlb_way_group_hit),
    .way_single    (tlb_way_single),
    .way_double    (tlb_way_double),
    .way_mapping   (tlb_way_mapping),
    .scrub_fixed   (tlb_scrub_fixed),
    .bist          (bist),
    .bist_fail     (bist_fail[10:7])
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (core_state == STATE_BIST),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // ===========================================================================
  // Lookup pipeline and miss engine
  // ===========================================================================

  logic [KEY_WIDTH-1:0]    probe_key;
  logic [MISS_ENTRIES-1:0] probe_match;
  logic [MISS_ENTRIES-1:0] entry_joinable;
  logic [MISS_ENTRIES-1:0] entry_stale;
  logic                    entry_available;
  logic [3:0]              free_entry;
  logic                    slot_available;
  miss_t                   miss;
  logic                    flush_mark;
  install_t                install;
  logic                    install_grant;
  logic                    install_done;
  logic                    install_retry;
  logic [3:0]              install_done_entry;
  logic [3:0]              line_entry;
  logic [LINE_CODE-1:0]    line_data;
  logic                    pipe_answer_valid;
  logic [47:0]             pipe_answer_data;
  logic                    pipe_answer_grant;
  logic                    flush_answer_valid;
  logic [47:0]             flush_answer_data;
  logic                    flush_answer_grant;
  logic                    fetch_valid;
  logic [47:0]             fetch_data;
  logic                    fetch_grant;
  logic                    slot_answer_valid;
  logic [47:0]             slot_answer_data;
  logic                    slot_answer_phase;
  logic                    slot_answer_grant;

  lookup_pipe #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (link_rst),
    .initialize         (initialize),
    .init_done          (init_done),
    .running            (running),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_pop            (req_pop),
    .lookup_master      (lookup_master),
    .master_enable      (master_enable),
    .master_group       (master_group),
    .table_mode         (table_mode),
    .group_base         (group_base),
    .pvc_set            (pvc_set),
    .pvc_tag_enable     (pvc_tag_enable),
    .pvc_tag_write      (pvc_tag_write),
    .pvc_tag_wdata      (pvc_tag_wdata),
    .pvc_data_enable    (pvc_data_enable),
    .pvc_data_write     (pvc_data_write),
    .pvc_data_wdata     (pvc_data_wdata),
    .pvc_compare_group  (pvc_compare_group),
    .pvc_compare_page   (pvc_compare_page),
    .pvc_bit_index      (pvc_bit_index),
    .pvc_scrub_way      (pvc_scrub_way),
    .pvc_tag_valid      (pvc_tag_valid),
    .pvc_tag_hit        (pvc_tag_hit),
    .pvc_tag_group_hit  (pvc_tag_group_hit),
    .pvc_tag_single     (pvc_tag_single),
    .pvc_tag_double     (pvc_tag_double),
    .pvc_tag_fixed      (pvc_tag_fixed),
    .pvc_data_bit       (pvc_data_bit),
    .pvc_data_double    (pvc_data_double),
    .pvc_line_single    (pvc_line_single),
    .pvc_line_double    (pvc_line_double),
    .pvc_line_fixed     (pvc_line_fixed),
    .tlb_set            (tlb_set),
    .tlb_way_enable     (tlb_way_enable),
    .tlb_way_write      (tlb_way_write),
    .tlb_wdata          (tlb_wdata),
    .tlb_compare_group  (tlb_compare_group),
    .tlb_compare_page   (tlb_compare_page),
    .tlb_scrub_way      (tlb_scrub_way),
    .tlb_way_valid      (tlb_way_valid),
    .tlb_way_hit        (tlb_way_hit),
    .tlb_way_group_hit  (tlb_way_group_hit),
    .tlb_way_single     (tlb_way_single),
    .tlb_way_double     (tlb_way_double),
    .tlb_way_mapping    (tlb_way_mapping),
    .tlb_scrub_fixed    (tlb_scrub_fixed),
    .probe_key          (probe_key),
    .probe_match        (probe_match),
    .entry_joinable     (entry_joinable),
    .entry_stale        (entry_stale),
    .entry_available    (entry_available),
    .free_entry         (free_entry),
    .slot_available     (slot_available),
    .miss               (miss),
    .flush_mark         (flush_mark),
    .install            (install),
    .install_grant      (install_grant),
    .install_done       (install_done),
    .install_retry      (install_retry),
    .install_done_entry (install_done_entry),
    .line_entry         (line_entry),
    .line_data          (line_data),
    .scrub_request      (scrub_request),
    .scrub_target       (scrub_target),
    .scrub_way          (scrub_way),
    .scrub_set          (scrub_set),
    .scrub_grant        (scrub_grant),
    .corrected_words    (corrected_words),
    .failed_words       (failed_words),
    .answer_valid       (pipe_answer_valid),
    .answer_data        (pipe_answer_data),
    .answer_grant       (pipe_answer_grant),
    .flush_answer_valid (flush_answer_valid),
    .flush_answer_data  (flush_answer_data),
    .flush_answer_grant (flush_answer_grant),
    .slot_answer_done   (slot_answer_grant),
    .slot_answer_phase  (slot_answer_phase)
  );

  miss_engine #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (link_rst),
    .probe_key          (probe_key),
    .probe_match        (probe_match),
    .entry_joinable     (entry_joinable),
    .entry_stale        (entry_stale),
    .entry_available    (entry_available),
    .free_entry         (free_entry),
    .slot_available     (slot_available),
    .miss               (miss),
    .flush_mark         (flush_mark),
    .install            (install),
    .install_grant      (install_grant),
    .install_done       (install_done),
    .install_retry      (install_retry),
    .install_done_entry (install_done_entry),
    .line_entry         (line_entry),
    .line_data          (line_data),
    .fill_valid         (fill_valid),
    .fill_header        (fill_header),
    .fill_data          (fill_data),
    .fill_pop           (fill_pop),
    .fetch_valid        (fetch_valid),
    .fetch_data         (fetch_data),
    .fetch_grant        (fetch_grant),
    .answer_valid       (slot_answer_valid),
    .answer_data        (slot_answer_data),
    .answer_phase       (slot_answer_phase),
    .answer_grant       (slot_answer_grant)
  );

  // ===========================================================================
  // Answer port: Ready, hits, Fetches, flush answers, filled answers
  // ===========================================================================

  logic        ready_grant;
  logic [47:0] ready_data;

  assign ready_data         = {TYPE_READY, 6'(CREDITS), 8'b0, 16'b0, 16'b0};
  assign ready_grant        = ans_ready && ready_pending;
  assign pipe_answer_grant  = ans_ready && !ready_pending && pipe_answer_valid;
  assign fetch_grant        = ans_ready && !ready_pending && !pipe_answer_valid && fetch_valid;
  assign flush_answer_grant = ans_ready && !ready_pending && !pipe_answer_valid && !fetch_valid
                              && flush_answer_valid;
  assign slot_answer_grant  = ans_ready && !ready_pending && !pipe_answer_valid && !fetch_valid
                              && !flush_answer_valid && slot_answer_valid;

  assign ans_push = ready_grant || pipe_answer_grant || fetch_grant || flush_answer_grant || slot_answer_grant;

  always_comb begin
    if (ready_pending) begin
      ans_data = ready_data;
    end else if (pipe_answer_valid) begin
      ans_data = pipe_answer_data;
    end else if (fetch_valid) begin
      ans_data = fetch_data;
    end else if (flush_answer_valid) begin
      ans_data = flush_answer_data;
    end else begin
      ans_data = slot_answer_data;
    end
  end

endmodule
