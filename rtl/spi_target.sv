// ===========================================================================
// spi_target.sv : SPI mode 0 target sampled on the link clock
// ===========================================================================

module spi_target (
  input  logic         clk,
  input  logic         rst_n,

  // pads
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,

  // register access
  output logic         access_valid,
  output logic         access_write,
  output logic [6:0]   access_address,
  output logic [31:0]  access_wdata,
  input  logic         result_done,
  input  logic [1:0]   result_status,
  input  logic [31:0]  result_data
);

  // Bit positions in a frame, counted from 0 at the first command bit
  localparam logic [5:0] BIT_COMMAND_LAST = 6'd7;
  localparam logic [5:0] BIT_READ_LOAD    = 6'd15;
  localparam logic [5:0] BIT_WRITE_LAST   = 6'd39;
  localparam logic [5:0] BIT_WRITE_LOAD   = 6'd45;
  localparam logic [5:0] BIT_SATURATE     = 6'd63;

  // pin synchronizers
  // All three pins pass equal chains, so MOSI is taken as it stood at the
  // detected clock edge. The clock runs at one eighth of the link clock at
  // most, so MOSI is stable for four link cycles around that edge.
  logic sck_seen;
  logic cs_n_seen;
  logic mosi_seen;

  sync_cell #(
    .WIDTH (3)
  ) u_sync_spi_pins (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sck, spi_cs_n, spi_mosi}),
    .q     ({sck_seen, cs_n_seen, mosi_seen})
  );

  // edge detect and frame state
  // The target ignores the clock until chip select has been seen high, so
  // a reset in the middle of a frame cannot start a frame part way.
  logic       sck_last;
  logic       armed;
  logic       active;
  logic       sample;
  logic [5:0] bit_index;
  logic       read_frame;

  assign active = armed && !cs_n_seen;
  assign sample = active && sck_seen && !sck_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last <= 1'b0;
      armed    <= 1'b0;
    end else begin
      sck_last <= sck_seen;
      if (cs_n_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Receive
  // -------------------------------------------------------------------------
  logic [30:0] shift_in;
  logic [31:0] word_in;

  assign word_in = {shift_in, mosi_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index  <= '0;
      shift_in   <= '0;
      read_frame <= 1'b0;
    end else if (!active) begin
      bit_index <= '0;
    end else if (sample) begin
      shift_in <= word_in[30:0];
      if (bit_index != BIT_SATURATE) begin
        bit_index <= bit_index + 6'd1;
      end
      if (bit_index == BIT_COMMAND_LAST) begin
        read_frame <= word_in[7];
      end
    end
  end

  // A read starts at the end of the command byte. A write starts only at
  // the end of its last data byte, so a frame cut short has no effect.
  logic command_done;
  logic write_done;

  assign command_done = sample && (bit_index == BIT_COMMAND_LAST);
  assign write_done   = sample && (bit_index == BIT_WRITE_LAST) && !read_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else begin
      access_valid <= (command_done && word_in[7]) || write_done;
      if (command_done) begin
        access_write   <= !word_in[7];
        access_address <= word_in[6:0];
      end
      if (write_done) begin
        access_wdata <= word_in;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Transmit
  // -------------------------------------------------------------------------
  // Each MISO bit is launched at the edge that sampled the bit before it.
  // Read data and status are loaded together at the last dummy bit. A
  // write's status is loaded as late as its first bit that can be set, to
  // give the core the longest time to answer, because the status values
  // leave bits 7:2 at zero. A result not back by then reads as status 01h.
  logic [39:0] shift_out;
  logic [1:0]  status;
  logic [39:0] load_value;
  logic        load;

  assign status = result_done ? result_status : 2'b01;
  assign load   = sample && (read_frame ? (bit_index == BIT_READ_LOAD) : (bit_index == BIT_WRITE_LOAD));

  always_comb begin
    if (read_frame) begin
      load_value = {(status == 2'b00) ? result_data : 32'h0, 6'b0, status};
    end else begin
      load_value = {status, 38'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
      spi_miso  <= 1'b0;
    end else if (!active) begin
      shift_out <= '0;
      spi_miso  <= 1'b0;
    end else if (load) begin
      shift_out <= {load_value[38:0], 1'b0};
      spi_miso  <= load_value[39];
    end else if (sample) begin
      shift_out <= {shift_out[38:0], 1'b0};
      spi_miso  <= shift_out[39];
    end
  end

endmodule
