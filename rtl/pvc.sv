// ===========================================================================
// pvc.sv : protection-vector cache arrays, checks and compares
// ===========================================================================

module pvc
  import esino_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // macro access, sampled at the end of cycle 1
  input  logic [7:0]           set,
  input  logic                 tag_enable,
  input  logic                 tag_write,
  input  logic [2*TAG_CODE-1:0] tag_wdata,
  input  logic [1:0]           data_enable,
  input  logic                 data_write,
  input  logic [LINE_CODE-1:0] data_wdata,

  // compare inputs in cycle 4
  input  logic [2:0]           compare_group,
  input  logic [4:0]           compare_page,
  input  logic [6:0]           bit_index,
  input  logic                 scrub_way,

  // results in cycle 5
  output logic [1:0]           tag_valid,
  output logic [1:0]           tag_hit,
  output logic [1:0]           tag_group_hit,
  output logic [1:0]           tag_single,
  output logic [1:0]           tag_double,
  output logic [2*TAG_CODE-1:0] tag_fixed,
  output logic [1:0]           data_bit,
  output logic [1:0]           data_double,
  output logic [1:0]           line_single,
  output logic [1:0]           line_double,
  output logic [LINE_CODE-1:0] line_fixed,

  // memory BIST
  input  bist_bus_t            bist,
  output logic [6:0]           bist_fail
);

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [LINE_CODE-1:0] line_read [2];

  // the top four tag bits are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          tag_read;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256 #(
    .WIDTH (48)
  ) u_data_w0_s0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[0]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[47:0]),
    .rdata        (line_read[0][47:0]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[0])
  );
  sram_256 #(
    .WIDTH (48)
  ) u_data_w0_s1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[0]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[95:48]),
    .rdata        (line_read[0][95:48]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[1])
  );
  sram_256 #(
    .WIDTH (48)
  ) u_data_w0_s2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[0]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[143:96]),
    .rdata        (line_read[0][143:96]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[2])
  );
  sram_256 #(
    .WIDTH (48)
  ) u_data_w1_s0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[1]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[47:0]),
    .rdata        (line_read[1][47:0]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[3])
  );
  sram_256 #(
    .WIDTH (48)
  ) u_data_w1_s1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[1]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[95:48]),
    .rdata        (line_read[1][95:48]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[4])
  );
  sram_256 #(
    .WIDTH (48)
  ) u_data_w1_s2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (data_enable[1]),
    .wen          (data_write),
    .addr         (set),
    .wdata        (data_wdata[143:96]),
    .rdata        (line_read[1][143:96]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[5])
  );

  sram_256 #(
    .WIDTH (32)
  ) u_tag (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (tag_enable),
    .wen          (tag_write),
    .addr         (set),
    .wdata        ({4'b0, tag_wdata}),
    .rdata        (tag_read),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[6])
  );

  // ===========================================================================
  // Cycle 3: carry and syndromes
  // ===========================================================================

  localparam int WORD_CHECKS = secded_checks(WORD_DATA);
  localparam int TAG_CHECKS  = secded_checks(TAG_DATA);

  logic [WORD_CHECKS-1:0] word_syndrome [4];
  logic [3:0]             word_parity;
  logic [TAG_CHECKS-1:0]  tag_syndrome [2];
  logic [1:0]             tag_parity;

  for (genvar w = 0; w < 2; w++) begin : g_syndrome
    for (genvar k = 0; k < 2; k++) begin : g_word
      secded_syndrome #(
        .DATA_WIDTH (WORD_DATA)
      ) u_word (
        .codeword     (line_read[w][WORD_CODE*k +: WORD_CODE]),
        .syndrome     (word_syndrome[2*w+k]),
        .parity_error (word_parity[2*w+k])
      );
    end

    secded_syndrome #(
      .DATA_WIDTH (TAG_DATA)
    ) u_tag_code (
      .codeword     (tag_read[TAG_CODE*w +: TAG_CODE]),
      .syndrome     (tag_syndrome[w]),
      .parity_error (tag_parity[w])
    );
  end

  logic [LINE_CODE-1:0]   line_carry [2];
  logic [2*TAG_CODE-1:0]  tag_carry;
  logic [WORD_CHECKS-1:0] word_syndrome_carry [4];
  logic [3:0]             word_parity_carry;
  logic [TAG_CHECKS-1:0]  tag_syndrome_carry [2];
  logic [1:0]             tag_parity_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_carry          <= '{default: '0};
      tag_carry           <= '0;
      word_syndrome_carry <= '{default: '0};
      word_parity_carry   <= '0;
      tag_syndrome_carry  <= '{default: '0};
      tag_parity_carry    <= '0;
    end else begin
      line_carry          <= line_read;
      tag_carry           <= tag_read[2*TAG_CODE-1:0];
      word_syndrome_carry <= word_syndrome;
      word_parity_carry   <= word_parity;
      tag_syndrome_carry  <= tag_syndrome;
      tag_parity_carry    <= tag_parity;
    end
  end

  // ===========================================================================
  // Cycle 4: correction and compares
  // ===========================================================================

  logic [WORD_CODE-1:0] word_fixed [4];
  logic [3:0]           word_single;
  logic [3:0]           word_double;
  logic [TAG_CODE-1:0]  tag_word_fixed [2];
  logic [1:0]           tag_single_next;
  logic [1:0]           tag_double_next;

  for (genvar w = 0; w < 2; w++) begin : g_correct
    for (genvar k = 0; k < 2; k++) begin : g_word
      secded_correct #(
        .DATA_WIDTH (WORD_DATA)
      ) u_word (
        .codeword     (line_carry[w][WORD_CODE*k +: WORD_CODE]),
        .syndrome     (word_syndrome_carry[2*w+k]),
        .parity_error (word_parity_carry[2*w+k]),
        .corrected    (word_fixed[2*w+k]),
        .single       (word_single[2*w+k]),
        .double       (word_double[2*w+k])
      );
    end

    secded_correct #(
      .DATA_WIDTH (TAG_DATA)
    ) u_tag_code (
      .codeword     (tag_carry[TAG_CODE*w +: TAG_CODE]),
      .syndrome     (tag_syndrome_carry[w]),
      .parity_error (tag_parity_carry[w]),
      .corrected    (tag_word_fixed[w]),
      .single       (tag_single_next[w]),
      .double       (tag_double_next[w])
    );
  end

  // tag compares and protection bit per way
  logic [1:0] tag_valid_next;
  logic [1:0] tag_group_next;
  logic [1:0] tag_page_next;
  logic [1:0] data_bit_next;
  logic [1:0] data_double_next;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_valid_next[w]   = tag_word_fixed[w][0] & ~tag_double_next[w];
      tag_group_next[w]   = tag_word_fixed[w][3:1] == compare_group;
      tag_page_next[w]    = tag_word_fixed[w][8:4] == compare_page;
      data_bit_next[w]    = word_fixed[2*w + int'(bit_index[6])][{1'b0, bit_index[5:0]}];
      data_double_next[w] = word_double[2*w + int'(bit_index[6])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_hit       <= '0;
      tag_group_hit <= '0;
      tag_single    <= '0;
      tag_double    <= '0;
      tag_fixed     <= '0;
      data_bit      <= '0;
      data_double   <= '0;
      line_single   <= '0;
      line_double   <= '0;
      line_fixed    <= '0;
    end else begin
      tag_valid     <= tag_valid_next;
      tag_hit       <= tag_valid_next & tag_group_next & tag_page_next;
      tag_group_hit <= tag_valid_next & tag_group_next;
      tag_single    <= tag_single_next;
      tag_double    <= tag_double_next;
      tag_fixed     <= {tag_word_fixed[1], tag_word_fixed[0]};
      data_bit      <= data_bit_next;
      data_double   <= data_double_next;
      line_single   <= scrub_way ? word_single[3:2] : word_single[1:0];
      line_double   <= scrub_way ? word_double[3:2] : word_double[1:0];
      line_fixed    <= scrub_way ? {word_fixed[3], word_fixed[2]} : {word_fixed[1], word_fixed[0]};
    end
  end

endmodule
