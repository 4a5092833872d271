// ===========================================================================
// reg_bridge.sv : register answers and the handshake into the core
// ===========================================================================

module reg_bridge (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // access from the SPI target, link domain
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [6:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic         result_done,
  output logic [1:0]   result_status,
  output logic [31:0]  result_data,

  // status, link domain
  input  logic [1:0]   core_state,
  input  logic         link_open,
  input  logic         bist_done,
  input  logic         bist_fail,

  // core register port, core domain
  output logic         reg_req,
  output logic         reg_write,
  output logic [6:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_bad_addr,

  // scan shift
  input  logic         scan_select
);

  localparam logic [31:0] CHIP_ID        = 32'h4553_4E03;
  localparam logic [1:0]  STATUS_OK      = 2'd0;
  localparam logic [1:0]  STATUS_NO_CORE = 2'd1;
  localparam logic [1:0]  STATUS_BAD     = 2'd2;
  localparam logic [1:0]  CORE_RUNNING   = 2'd3;

  // -------------------------------------------------------------------------
  // Crossing
  // -------------------------------------------------------------------------
  // Two small queues carry the request in and the answer out. Each is reset
  // as a unit by either reset, so the core never sees a request change or
  // vanish because of a link reset in the middle of its handshake.
  logic        request_push;
  logic        request_ready;
  logic        core_resetting;
  logic        response_valid;
  logic [32:0] response;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH     (40),
    .ADDR_BITS (1)
  ) u_request_queue (
    .write_clk        (link_clk),
    .write_rst_n      (link_rst_n),
    .push             (request_push),
    .write_data       ({access_write, access_address, access_wdata}),
    .write_ready      (request_ready),
    .write_peer_reset (core_resetting),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_valid       (reg_req),
    .read_data        ({reg_write, reg_addr, reg_wdata}),
    .pop              (reg_ack),
    .read_peer_reset  (),
    .test_enable      (scan_select)
  );

  cdc_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (1)
  ) u_response_queue (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .push             (reg_ack),
    .write_data       ({reg_bad_addr, reg_rdata}),
    .write_ready      (),
    .write_peer_reset (),
    .read_clk         (link_clk),
    .read_rst_n       (link_rst_n),
    .read_valid       (response_valid),
    .read_data        (response),
    .pop              (response_valid),
    .read_peer_reset  (),
    .test_enable      (scan_select)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // -------------------------------------------------------------------------
  // Local answers
  // -------------------------------------------------------------------------
  logic        core_address;
  logic [31:0] status_word;

  always_comb begin
    core_address = 1'b0;
    if ((access_address >= 7'h02) && (access_address <= 7'h04)) begin
      core_address = 1'b1;
    end
    if ((access_address >= 7'h10) && (access_address <= 7'h27)) begin
      core_address = 1'b1;
    end
  end

  assign status_word = {27'b0, bist_fail, bist_done, link_open, core_state};

  // -------------------------------------------------------------------------
  // Access control
  // -------------------------------------------------------------------------
  // One core access is in flight at most. A new access while one is still
  // out (only possible when the core stops answering) is refused with
  // status 01h, and the late answer is dropped when it arrives.
  logic outstanding;
  logic in_flight;
  logic waiting;
  logic forward;

  assign in_flight    = outstanding && !response_valid && !core_resetting;
  assign forward      = access_valid && core_address && (core_state == CORE_RUNNING) && !in_flight && request_ready;
  assign request_push = forward;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      outstanding <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      outstanding <= in_flight || forward;
      if (access_valid) begin
        waiting <= forward;
      end else if (response_valid || core_resetting) begin
        waiting <= 1'b0;
      end
    end
  end

  // result for the SPI target
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      result_done   <= 1'b0;
      result_status <= STATUS_OK;
      result_data   <= '0;
    end else if (access_valid) begin
      result_done   <= !forward;
      result_status <= STATUS_OK;
      result_data   <= '0;
      if (access_address == 7'h00) begin
        result_data <= access_write ? 32'h0 : CHIP_ID;
      end else if (access_address == 7'h01) begin
        result_data <= access_write ? 32'h0 : status_word;
      end else if (!core_address) begin
        result_status <= STATUS_BAD;
      end else if (!forward) begin
        result_status <= STATUS_NO_CORE;
      end
    end else if (waiting && core_resetting) begin
      result_done   <= 1'b1;
      result_status <= STATUS_NO_CORE;
    end else if (waiting && response_valid) begin
      result_done   <= 1'b1;
      result_status <= response[32] ? STATUS_BAD : STATUS_OK;
      result_data   <= (response[32] || access_write) ? 32'h0 : response[31:0];
    end
  end

endmodule
