// ===========================================================================
// core_regs.sv : core register decode and error counters
// ===========================================================================

module core_regs
  import esino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_bad_addr,

  // group table
  output logic        master_write,
  output logic        group_write,
  output logic [3:0]  table_index,
  output logic [20:0] table_wdata,
  input  logic [3:0]  read_master,
  input  logic [20:0] read_group,

  // scrubbing
  output logic [31:0] scrub_interval,
  output logic        scrub_restart,

  // error events
  input  logic [1:0]  corrected_words,
  input  logic [1:0]  failed_words,
  input  logic        upset
);

  // ===========================================================================
  // Decode
  // ===========================================================================

  localparam logic [6:0] ADDR_SCRUB_INTERVAL = 7'h02;
  localparam logic [6:0] ADDR_ECC_COUNT      = 7'h03;
  localparam logic [6:0] ADDR_UPSET_COUNT    = 7'h04;

  logic access;
  logic select_scrub;
  logic select_ecc;
  logic select_upset;
  logic select_master;
  logic select_group;
  logic select_any;

  // The acknowledge pops the request, so the cycle that carries it is
  // skipped and a request waiting behind is taken in the cycle after.
  assign access = reg_req & ~reg_ack;

  assign select_scrub  = reg_addr == ADDR_SCRUB_INTERVAL;
  assign select_ecc    = reg_addr == ADDR_ECC_COUNT;
  assign select_upset  = reg_addr == ADDR_UPSET_COUNT;
  assign select_master = reg_addr[6:4] == 3'b001;
  assign select_group  = reg_addr[6:3] == 4'b0100;
  assign select_any    = select_scrub | select_ecc | select_upset | select_master | select_group;

  assign master_write = access & reg_write & select_master;
  assign group_write  = access & reg_write & select_group;
  assign table_index  = reg_addr[3:0];
  assign table_wdata  = select_group ? {reg_wdata[31], reg_wdata[19:0]} : {17'b0, reg_wdata[3:0]};

  // ===========================================================================
  // Scrub interval
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_restart <= 1'b0;
    end else begin
      scrub_restart <= access & reg_write & select_scrub;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_interval <= SCRUB_INTERVAL_RESET;
    end else if (access && reg_write && select_scrub) begin
      scrub_interval <= reg_wdata;
    end
  end

  // ===========================================================================
  // Saturating counters
  // ===========================================================================

  logic [15:0] corrected_count;
  logic [15:0] failed_count;
  logic [15:0] upset_count;
  logic [16:0] corrected_sum;
  logic [16:0] failed_sum;

  // A read clears a counter at the edge that takes it and keeps the
  // events of that edge, so that no event falls between the read and the
  // clear.
  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_words);
  assign failed_sum    = {1'b0, failed_count} + 17'(failed_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
      failed_count    <= '0;
    end else if (access && reg_write && select_ecc) begin
      corrected_count <= '0;
      failed_count    <= '0;
    end else if (access && select_ecc) begin
      corrected_count <= 16'(corrected_words);
      failed_count    <= 16'(failed_words);
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      failed_count    <= failed_sum[16] ? 16'hffff : failed_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset_count <= '0;
    end else if (access && reg_write && select_upset) begin
      upset_count <= '0;
    end else if (access && select_upset) begin
      upset_count <= 16'(upset);
    end else if (upset && upset_count != 16'hffff) begin
      upset_count <= upset_count + 16'd1;
    end
  end

  // ===========================================================================
  // Read data and acknowledge
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_scrub) begin
      read_value = scrub_interval;
    end
    if (select_ecc) begin
      read_value = {failed_count, corrected_count};
    end
    if (select_upset) begin
      read_value = {16'b0, upset_count};
    end
    if (select_master) begin
      read_value = {28'b0, read_master};
    end
    if (select_group) begin
      read_value = {read_group[20], 11'b0, read_group[19:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      reg_bad_addr <= 1'b0;
    end else begin
      reg_ack      <= access;
      reg_bad_addr <= access & ~select_any;
      if (access) begin
        reg_rdata <= (reg_write || !select_any) ? 32'b0 : read_value;
      end
    end
  end

endmodule
