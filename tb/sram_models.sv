// ===========================================================================
// sram_models.sv : behavioural kit SRAM models with error injection
// ===========================================================================

// ===========================================================================
// Shared single-port array
// ===========================================================================

module esino_sram_array #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] merged;

  fault_pkg::macro_record record;

  initial record = fault_pkg::register($sformatf("%m"), WIDTH);

  always @(posedge clk) begin
    // injected flips
    if (record.pending) begin
      for (int a = 0; a < 256; a++) begin
        if (record.flip[a] != '0) begin
          memory[a]      = memory[a] ^ record.flip[a][WIDTH-1:0];
          record.word[a] = 48'(memory[a]);
          record.flip[a] = '0;
        end
      end
      record.pending = 1'b0;
    end

    // access, write-through when read and write are both enabled
    if (men && wen) begin
      merged               = (memory[addr] & ~bm) | (din & bm);
      memory[addr]         = merged;
      record.word[addr]    = 48'(merged);
      record.written[addr] = $time;
      if (ren) dout <= merged;
    end else if (men && ren) begin
      dout <= memory[addr];
    end
  end

endmodule

// ===========================================================================
// RM_IHPSG13_1P_256x48_c2_bm_bist
// ===========================================================================

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  esino_sram_array #(.WIDTH(48)) u_array (
    .clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout (A_DOUT)
  );

endmodule

// ===========================================================================
// RM_IHPSG13_1P_256x32_c2_bm_bist
// ===========================================================================

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  esino_sram_array #(.WIDTH(32)) u_array (
    .clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout (A_DOUT)
  );

endmodule
