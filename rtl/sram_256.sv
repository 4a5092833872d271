// ===========================================================================
// sram_256.sv : 256-word macro wrapper with read register and BIST compare
// ===========================================================================

module sram_256 #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional port
  input  logic             men,
  input  logic             wen,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // BIST port
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_cmp,
  input  logic [1:0]       bist_expect,
  output logic             bist_fail
);

  // pattern expansion
  // Bit c of a BIST word is pattern[0], inverted on odd columns when
  // pattern[1] is set, so the controller builds solid and stripe
  // backgrounds and makes a checkerboard by flipping pattern[0] per row.
  logic [WIDTH-1:0] bist_wdata;
  logic [WIDTH-1:0] bist_ref;

  always_comb begin
    for (int c = 0; c < WIDTH; c++) begin
      bist_wdata[c] = bist_pattern[0] ^ (bist_pattern[1] & c[0]);
      bist_ref[c]   = bist_expect[0] ^ (bist_expect[1] & c[0]);
    end
  end

  // macro
  // Both clock pins take the same net in every mode, so the functional
  // and the BIST port stay timed in every mode.
  logic [WIDTH-1:0] dout;
  logic             ren;
  logic             bist_ren;

  assign ren      = men & ~wen;
  assign bist_ren = bist_men & ~bist_wen;

  generate
    if (WIDTH == 48) begin : g_w48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end else begin : g_w32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // read register at the pin edge
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_en ? bist_ren : ren;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_issued) begin
      rdata <= dout;
    end
  end

  // BIST compare, sticky until reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && (rdata != bist_ref)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
