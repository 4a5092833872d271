// ===========================================================================
// iotlb.sv : IOTLB arrays, checks and compares
// ===========================================================================

module iotlb
  import esino_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // macro access, sampled at the end of cycle 1
  input  logic [7:0]          set,
  input  logic [3:0]          way_enable,
  input  logic                way_write,
  input  logic [TLB_CODE-1:0] wdata,

  // compare inputs in cycle 4
  input  logic [2:0]          compare_group,
  input  logic [11:0]         compare_page,
  input  logic [1:0]          scrub_way,

  // results in cycle 5
  output logic [3:0]          way_valid,
  output logic [3:0]          way_hit,
  output logic [3:0]          way_group_hit,
  output logic [3:0]          way_single,
  output logic [3:0]          way_double,
  output logic [21:0]         way_mapping [4],
  output logic [TLB_CODE-1:0] scrub_fixed,

  // memory BIST
  input  bist_bus_t           bist,
  output logic [3:0]          bist_fail
);

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [47:0] way_read [4];

  sram_256 #(
    .WIDTH (48)
  ) u_way0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (way_enable[0]),
    .wen          (way_write),
    .addr         (set),
    .wdata        ({3'b0, wdata}),
    .rdata        (way_read[0]),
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
  ) u_way1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (way_enable[1]),
    .wen          (way_write),
    .addr         (set),
    .wdata        ({3'b0, wdata}),
    .rdata        (way_read[1]),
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
  ) u_way2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (way_enable[2]),
    .wen          (way_write),
    .addr         (set),
    .wdata        ({3'b0, wdata}),
    .rdata        (way_read[2]),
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
  ) u_way3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (way_enable[3]),
    .wen          (way_write),
    .addr         (set),
    .wdata        ({3'b0, wdata}),
    .rdata        (way_read[3]),
    .bist_en      (bist.enable),
    .bist_men     (bist.men),
    .bist_wen     (bist.wen),
    .bist_addr    (bist.addr),
    .bist_pattern (bist.pattern),
    .bist_cmp     (bist.compare),
    .bist_expect  (bist.expect_value),
    .bist_fail    (bist_fail[3])
  );

  // ===========================================================================
  // Cycle 3: carry and syndromes
  // ===========================================================================

  localparam int CHECKS = secded_checks(TLB_DATA);

  logic [CHECKS-1:0]   syndrome [4];
  logic [3:0]          parity;
  logic [TLB_CODE-1:0] code_carry [4];
  logic [CHECKS-1:0]   syndrome_carry [4];
  logic [3:0]          parity_carry;

  for (genvar w = 0; w < 4; w++) begin : g_syndrome
    secded_syndrome #(
      .DATA_WIDTH (TLB_DATA)
    ) u_code (
      .codeword     (way_read[w][TLB_CODE-1:0]),
      .syndrome     (syndrome[w]),
      .parity_error (parity[w])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_carry[w] <= '0;
      end else begin
        code_carry[w] <= way_read[w][TLB_CODE-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_carry <= '{default: '0};
      parity_carry   <= '0;
    end else begin
      syndrome_carry <= syndrome;
      parity_carry   <= parity;
    end
  end

  // ===========================================================================
  // Cycle 4: correction and compares
  // ===========================================================================

  logic [TLB_CODE-1:0] fixed [4];
  logic [3:0]          single;
  logic [3:0]          double;
  logic [3:0]          valid_next;
  logic [3:0]          group_next;
  logic [3:0]          page_next;

  for (genvar w = 0; w < 4; w++) begin : g_correct
    secded_correct #(
      .DATA_WIDTH (TLB_DATA)
    ) u_code (
      .codeword     (code_carry[w]),
      .syndrome     (syndrome_carry[w]),
      .parity_error (parity_carry[w]),
      .corrected    (fixed[w]),
      .single       (single[w]),
      .double       (double[w])
    );

    assign valid_next[w] = fixed[w][0] & ~double[w];
    assign group_next[w] = fixed[w][TLB_GROUP +: 3] == compare_group;
    assign page_next[w]  = fixed[w][TLB_PAGE +: 12] == compare_page;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_valid     <= '0;
      way_hit       <= '0;
      way_group_hit <= '0;
      way_single    <= '0;
      way_double    <= '0;
      way_mapping   <= '{default: '0};
      scrub_fixed   <= '0;
    end else begin
      way_valid     <= valid_next;
      way_hit       <= valid_next & group_next & page_next;
      way_group_hit <= valid_next & group_next;
      way_single    <= single;
      way_double    <= double;
      for (int w = 0; w < 4; w++) begin
        way_mapping[w] <= fixed[w][TLB_PHYS +: 22];
      end
      scrub_fixed   <= fixed[scrub_way];
    end
  end

endmodule
