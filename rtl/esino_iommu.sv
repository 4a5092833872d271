// ===========================================================================
// esino_iommu.sv : chip top with pad ring, clocks, resets and queues
// ===========================================================================

module esino_iommu (
  // inbound link, north
  input  wire        link_in_clk,
  input  wire        link_in_valid,
  input  wire [15:0] link_in_data,

  // outbound link, south
  output wire        link_out_clk,
  output wire        link_out_valid,
  output wire [15:0] link_out_data,

  // clocks, resets, SPI and test, west
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        link_rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        mbist_en,
  output wire        mbist_done,
  output wire        mbist_fail,

  // monitor, east
  inout  wire        mon_tid,
  inout  wire        mon_temp
);

  // ===========================================================================
  // Pad ring
  // ===========================================================================
  logic        link_in_clk_pad;
  logic        link_in_valid_pad;
  logic [15:0] link_in_data_pad;
  logic        link_out_clk_core;
  logic        link_out_valid_core;
  logic [15:0] link_out_data_core;
  logic        core_clk_pad;
  logic        core_rst_n_pad;
  logic        link_rst_n_pad;
  logic        spi_sck_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_core;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        mbist_en_pad;
  logic        mbist_done_core;
  logic        mbist_fail_core;

  // north

  pad_in  u_pad_n_link_in_clk            (.pad (link_in_clk), .to_core   (link_in_clk_pad));
  pad_in  u_pad_n_link_in_valid          (.pad (link_in_valid), .to_core   (link_in_valid_pad));
  pad_in  u_pad_n_link_in_data_0         (.pad (link_in_data[0]), .to_core   (link_in_data_pad[0]));
  pad_in  u_pad_n_link_in_data_1         (.pad (link_in_data[1]), .to_core   (link_in_data_pad[1]));
  pad_in  u_pad_n_link_in_data_2         (.pad (link_in_data[2]), .to_core   (link_in_data_pad[2]));
  pad_in  u_pad_n_link_in_data_3         (.pad (link_in_data[3]), .to_core   (link_in_data_pad[3]));
  pad_in  u_pad_n_link_in_data_4         (.pad (link_in_data[4]), .to_core   (link_in_data_pad[4]));
  pad_in  u_pad_n_link_in_data_5         (.pad (link_in_data[5]), .to_core   (link_in_data_pad[5]));
  pad_in  u_pad_n_link_in_data_6         (.pad (link_in_data[6]), .to_core   (link_in_data_pad[6]));
  pad_in  u_pad_n_link_in_data_7         (.pad (link_in_data[7]), .to_core   (link_in_data_pad[7]));
  pad_in  u_pad_n_link_in_data_8         (.pad (link_in_data[8]), .to_core   (link_in_data_pad[8]));
  pad_in  u_pad_n_link_in_data_9         (.pad (link_in_data[9]), .to_core   (link_in_data_pad[9]));
  pad_in  u_pad_n_link_in_data_10        (.pad (link_in_data[10]), .to_core   (link_in_data_pad[10]));
  pad_in  u_pad_n_link_in_data_11        (.pad (link_in_data[11]), .to_core   (link_in_data_pad[11]));
  pad_in  u_pad_n_link_in_data_12        (.pad (link_in_data[12]), .to_core   (link_in_data_pad[12]));
  pad_in  u_pad_n_link_in_data_13        (.pad (link_in_data[13]), .to_core   (link_in_data_pad[13]));
  pad_in  u_pad_n_link_in_data_14        (.pad (link_in_data[14]), .to_core   (link_in_data_pad[14]));
  pad_in  u_pad_n_link_in_data_15        (.pad (link_in_data[15]), .to_core   (link_in_data_pad[15]));
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_n_vdd_0 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_n_vss_0 ();
  (* keep *) pad_supply #(.KIND ("iovdd")) u_pad_n_iovdd_0 ();
  (* keep *) pad_supply #(.KIND ("iovss")) u_pad_n_iovss_0 ();

  // south
  pad_out u_pad_s_link_out_clk           (.pad (link_out_clk), .from_core (link_out_clk_core));
  pad_out u_pad_s_link_out_valid         (.pad (link_out_valid), .from_core (link_out_valid_core));
  pad_out u_pad_s_link_out_data_0        (.pad (link_out_data[0]), .from_core (link_out_data_core[0]));
  pad_out u_pad_s_link_out_data_1        (.pad (link_out_data[1]), .from_core (link_out_data_core[1]));
  pad_out u_pad_s_link_out_data_2        (.pad (link_out_data[2]), .from_core (link_out_data_core[2]));
  pad_out u_pad_s_link_out_data_3        (.pad (link_out_data[3]), .from_core (link_out_data_core[3]));
  pad_out u_pad_s_link_out_data_4        (.pad (link_out_data[4]), .from_core (link_out_data_core[4]));
  pad_out u_pad_s_link_out_data_5        (.pad (link_out_data[5]), .from_core (link_out_data_core[5]));
  pad_out u_pad_s_link_out_data_6        (.pad (link_out_data[6]), .from_core (link_out_data_core[6]));
  pad_out u_pad_s_link_out_data_7        (.pad (link_out_data[7]), .from_core (link_out_data_core[7]));
  pad_out u_pad_s_link_out_data_8        (.pad (link_out_data[8]), .from_core (link_out_data_core[8]));
  pad_out u_pad_s_link_out_data_9        (.pad (link_out_data[9]), .from_core (link_out_data_core[9]));
  pad_out u_pad_s_link_out_data_10       (.pad (link_out_data[10]), .from_core (link_out_data_core[10]));
  pad_out u_pad_s_link_out_data_11       (.pad (link_out_data[11]), .from_core (link_out_data_core[11]));
  pad_out u_pad_s_link_out_data_12       (.pad (link_out_data[12]), .from_core (link_out_data_core[12]));
  pad_out u_pad_s_link_out_data_13       (.pad (link_out_data[13]), .from_core (link_out_data_core[13]));
  pad_out u_pad_s_link_out_data_14       (.pad (link_out_data[14]), .from_core (link_out_data_core[14]));
  pad_out u_pad_s_link_out_data_15       (.pad (link_out_data[15]), .from_core (link_out_data_core[15]));
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_s_vdd_0 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_s_vss_0 ();
  (* keep *) pad_supply #(.KIND ("iovdd")) u_pad_s_iovdd_0 ();
  (* keep *) pad_supply #(.KIND ("iovdd")) u_pad_s_iovdd_1 ();
  (* keep *) pad_supply #(.KIND ("iovss")) u_pad_s_iovss_0 ();
  (* keep *) pad_supply #(.KIND ("iovss")) u_pad_s_iovss_1 ();

  // west
  pad_in  u_pad_w_core_clk               (.pad (core_clk), .to_core   (core_clk_pad));
  pad_in  u_pad_w_core_rst_n             (.pad (core_rst_n), .to_core   (core_rst_n_pad));
  pad_in  u_pad_w_link_rst_n             (.pad (link_rst_n), .to_core   (link_rst_n_pad));
  pad_in  u_pad_w_spi_sck                (.pad (spi_sck), .to_core   (spi_sck_pad));
  pad_in  u_pad_w_spi_cs_n               (.pad (spi_cs_n), .to_core   (spi_cs_n_pad));
  pad_in  u_pad_w_spi_mosi               (.pad (spi_mosi), .to_core   (spi_mosi_pad));
  pad_out u_pad_w_spi_miso               (.pad (spi_miso), .from_core (spi_miso_core));
  pad_in  u_pad_w_test_mode              (.pad (test_mode), .to_core   (test_mode_pad));
  pad_in  u_pad_w_scan_en                (.pad (scan_en), .to_core   (scan_en_pad));
  pad_in  u_pad_w_mbist_en               (.pad (mbist_en), .to_core   (mbist_en_pad));
  pad_out u_pad_w_mbist_done             (.pad (mbist_done), .from_core (mbist_done_core));
  pad_out u_pad_w_mbist_fail             (.pad (mbist_fail), .from_core (mbist_fail_core));
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_w_vdd_0 ();
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_w_vdd_1 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_w_vss_0 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_w_vss_1 ();

  // east
  pad_analog u_pad_e_mon_tid  (.pad (mon_tid));
  pad_analog u_pad_e_mon_temp (.pad (mon_temp));
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_e_vdd_0 ();
  (* keep *) pad_supply #(.KIND ("vdd")) u_pad_e_vdd_1 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_e_vss_0 ();
  (* keep *) pad_supply #(.KIND ("vss")) u_pad_e_vss_1 ();

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // scan shift select
  logic scan_select;

  assign scan_select = scan_en_pad && test_mode_pad;

  // With test_mode high the link domain runs on core_clk, so every flop
  // shifts on one clock in scan.
  logic link_clk;

  clock_mux u_link_clock_mux (
    .clock_0   (link_in_clk_pad),
    .clock_1   (core_clk_pad),
    .select    (test_mode_pad),
    .clock_out (link_clk)
  );

  // Forwarded link clock
  // The clock leaves through the same pad type as the data, without
  // inversion, so the two pad delays cancel and the data moves one
  // clock-to-output after the link_out_clk pin edge, inside the 0 to 5 ns
  // window. The south branch of the tree is balanced between the clock pad
  // and the transmit registers.
  assign link_out_clk_core = link_clk;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_reset_n;
  logic link_reset_n;

  reset_sync u_reset_sync_core (
    .clk       (core_clk_pad),
    .rst_n_in  (core_rst_n_pad),
    .test_mode (test_mode_pad),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_sync_link (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n_pad),
    .test_mode (test_mode_pad),
    .rst_n_out (link_reset_n)
  );

  // Power-on reset of the Ready count
  // The count must survive a reset of either domain alone, so it has a
  // reset of its own, asserted only while both pins are low. While either
  // pin is high the gate holds its output high, so a glitch is possible
  // only where the two pins cross, and it can only clear the count. It can
  // never make an epoch repeat within a reset of one domain.
  logic both_rst_n;
  logic power_reset_n;

  assign both_rst_n = core_rst_n_pad || link_rst_n_pad;

  reset_sync u_reset_sync_power (
    .clk       (link_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode_pad),
    .rst_n_out (power_reset_n)
  );

  // ===========================================================================
  // Core
  // ===========================================================================
  logic         req_valid;
  logic [31:0]  req_data;
  logic         req_pop;
  logic         fill_valid;
  logic [159:0] fill_entry;
  logic         fill_pop;
  logic         ans_ready;
  logic         ans_push;
  logic [47:0]  ans_data;
  logic         reg_req;
  logic         reg_write;
  logic [6:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_bad_addr;
  logic [1:0]   core_state;
  logic         link_rst;

  iommu_core u_core (
    .clk          (core_clk_pad),
    .rst_n        (core_reset_n),
    .link_rst     (link_rst),
    .mbist_en     (mbist_en_pad),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_pop      (req_pop),
    .fill_valid   (fill_valid),
    .fill_header  (fill_entry[159:144]),
    .fill_data    (fill_entry[143:0]),
    .fill_pop     (fill_pop),
    .ans_ready    (ans_ready),
    .ans_push     (ans_push),
    .ans_data     (ans_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_bad_addr (reg_bad_addr),
    .core_state   (core_state),
    .mbist_done   (mbist_done_core),
    .mbist_fail   (mbist_fail_core)
  );

  // core state in the link domain
  logic [1:0] core_state_seen;
  logic [1:0] core_state_last;
  logic [1:0] core_state_link;
  logic       bist_done_seen;
  logic       bist_fail_seen;
  logic       core_running;

  sync_cell #(
    .WIDTH (4)
  ) u_sync_core_status (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .d     ({mbist_fail_core, mbist_done_core, core_state}),
    .q     ({bist_fail_seen, bist_done_seen, core_state_seen})
  );

  // state filter
  // The two state bits cross separately, so the move from initializing (1)
  // to BIST (2) can show 3 for one link cycle. A state is taken only after
  // two equal samples, which hides that cycle from STATUS and the bridge.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      core_state_last <= 2'd0;
      core_state_link <= 2'd0;
    end else begin
      core_state_last <= core_state_seen;
      if (core_state_seen == core_state_last) begin
        core_state_link <= core_state_seen;
      end
    end
  end

  assign core_running = (core_state_link == 2'd3);

  // ===========================================================================
  // Clock-crossing queues
  // ===========================================================================
  logic         request_push;
  logic [31:0]  request_data;
  logic         fill_push;
  logic [159:0] fill_data;
  logic         answer_valid;
  logic [47:0]  answer_data;
  logic         answer_pop;
  logic         core_in_reset;

  // The core sees a link reset as the request queue's link side holding.
  // That hold lasts until the core side has answered it, so link_rst is
  // seen for every link reset, however short.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (5)
  ) u_request_queue (
    .write_clk        (link_clk),
    .write_rst_n      (link_reset_n),
    .push             (request_push),
    .write_data       (request_data),
    .write_ready      (),
    .write_peer_reset (),
    .read_clk         (core_clk_pad),
    .read_rst_n       (core_reset_n),
    .read_valid       (req_valid),
    .read_data        (req_data),
    .pop              (req_pop),
    .read_peer_reset  (link_rst),
    .test_enable      (scan_select)
  );

  cdc_fifo #(
    .WIDTH     (160),
    .ADDR_BITS (2)
  ) u_fill_queue (
    .write_clk        (link_clk),
    .write_rst_n      (link_reset_n),
    .push             (fill_push),
    .write_data       (fill_data),
    .write_ready      (),
    .write_peer_reset (),
    .read_clk         (core_clk_pad),
    .read_rst_n       (core_reset_n),
    .read_valid       (fill_valid),
    .read_data        (fill_entry),
    .pop              (fill_pop),
    .read_peer_reset  (),
    .test_enable      (scan_select)
  );

  cdc_fifo #(
    .WIDTH     (48),
    .ADDR_BITS (6)
  ) u_answer_queue (
    .write_clk        (core_clk_pad),
    .write_rst_n      (core_reset_n),
    .push             (ans_push),
    .write_data       (ans_data),
    .write_ready      (ans_ready),
    .write_peer_reset (),
    .read_clk         (link_clk),
    .read_rst_n       (link_reset_n),
    .read_valid       (answer_valid),
    .read_data        (answer_data),
    .pop              (answer_pop),
    .read_peer_reset  (core_in_reset),
    .test_enable      (scan_select)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Link
  // ===========================================================================
  logic        ready_sent;
  logic [7:0]  ready_epoch;
  logic        link_open;
  logic [15:0] transmit_data;

  link_rx u_link_rx (
    .clk               (link_clk),
    .rst_n             (link_reset_n),
    .in_valid          (link_in_valid_pad),
    .in_data           (link_in_data_pad),
    .core_running      (core_running),
    .core_in_reset     (core_in_reset),
    .ready_sent        (ready_sent),
    .ready_epoch       (ready_epoch),
    .link_open         (link_open),
    .request_push      (request_push),
    .request_data      (request_data),
    .fill_push         (fill_push),
    .fill_data         (fill_data)
  );

  link_tx u_link_tx (
    .clk               (link_clk),
    .rst_n             (link_reset_n),
    .power_rst_n       (power_reset_n),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .answer_pop        (answer_pop),
    .out_valid         (link_out_valid_core),
    .out_data          (transmit_data),
    .ready_sent        (ready_sent),
    .ready_epoch       (ready_epoch)
  );

  // ===========================================================================
  // Scan outputs
  // ===========================================================================
  // The muxes put the chain ends on link_out_data[7:0] in scan shift. Their
  // scan inputs are tied low here, and the flow connects each one to the end
  // of its chain after stitching, so the instance names must stay.
  logic scan_out_0;
  logic scan_out_1;
  logic scan_out_2;
  logic scan_out_3;
  logic scan_out_4;
  logic scan_out_5;
  logic scan_out_6;
  logic scan_out_7;

  assign scan_out_0 = 1'b0;
  assign scan_out_1 = 1'b0;
  assign scan_out_2 = 1'b0;
  assign scan_out_3 = 1'b0;
  assign scan_out_4 = 1'b0;
  assign scan_out_5 = 1'b0;
  assign scan_out_6 = 1'b0;
  assign scan_out_7 = 1'b0;

  scan_out_mux u_scan_out_mux_0 (.functional (transmit_data[0]), .scan (scan_out_0), .select (scan_select), .out (link_out_data_core[0]));
  scan_out_mux u_scan_out_mux_1 (.functional (transmit_data[1]), .scan (scan_out_1), .select (scan_select), .out (link_out_data_core[1]));
  scan_out_mux u_scan_out_mux_2 (.functional (transmit_data[2]), .scan (scan_out_2), .select (scan_select), .out (link_out_data_core[2]));
  scan_out_mux u_scan_out_mux_3 (.functional (transmit_data[3]), .scan (scan_out_3), .select (scan_select), .out (link_out_data_core[3]));
  scan_out_mux u_scan_out_mux_4 (.functional (transmit_data[4]), .scan (scan_out_4), .select (scan_select), .out (link_out_data_core[4]));
  scan_out_mux u_scan_out_mux_5 (.functional (transmit_data[5]), .scan (scan_out_5), .select (scan_select), .out (link_out_data_core[5]));
  scan_out_mux u_scan_out_mux_6 (.functional (transmit_data[6]), .scan (scan_out_6), .select (scan_select), .out (link_out_data_core[6]));
  scan_out_mux u_scan_out_mux_7 (.functional (transmit_data[7]), .scan (scan_out_7), .select (scan_select), .out (link_out_data_core[7]));

  assign link_out_data_core[15:8] = transmit_data[15:8];

  // ===========================================================================
  // SPI and registers
  // ===========================================================================
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_wdata;
  logic        result_done;
  logic [1:0]  result_status;
  logic [31:0] result_data;

  spi_target u_spi_target (
    .clk            (link_clk),
    .rst_n          (link_reset_n),
    .spi_sck        (spi_sck_pad),
    .spi_cs_n       (spi_cs_n_pad),
    .spi_mosi       (spi_mosi_pad),
    .spi_miso       (spi_miso_core),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .result_done    (result_done),
    .result_status  (result_status),
    .result_data    (result_data)
  );

  reg_bridge u_reg_bridge (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .core_clk       (core_clk_pad),
    .core_rst_n     (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .result_done    (result_done),
    .result_status  (result_status),
    .result_data    (result_data),
    .core_state     (core_state_link),
    .link_open      (link_open),
    .bist_done      (bist_done_seen),
    .bist_fail      (bist_fail_seen),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_bad_addr   (reg_bad_addr),
    .scan_select    (scan_select)
  );

endmodule
