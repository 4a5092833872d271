// ===========================================================================
// scrubber.sv : paced sweep of every array codeword
// ===========================================================================

module scrubber
  import esino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [31:0] interval,
  input  logic        restart,

  // read slot request
  output logic        request,
  output logic [1:0]  target,
  output logic [1:0]  way,
  output logic [7:0]  set,
  input  logic        grant
);

  // ===========================================================================
  // Pacing
  // ===========================================================================

  // The wait counts down in two halves, so the borrow into the upper half
  // comes from a register and no 32-bit carry chain is needed.
  logic [15:0] remaining_low;
  logic [15:0] remaining_high;
  logic        low_zero;
  logic        high_zero;

  assign low_zero  = remaining_low == '0;
  assign high_zero = remaining_high == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_low  <= '0;
      remaining_high <= '0;
      request        <= 1'b0;
    end else if (grant || restart || !enable) begin
      remaining_low  <= interval[15:0];
      remaining_high <= interval[31:16];
      request        <= 1'b0;
    end else if (!request) begin
      remaining_low <= remaining_low - 16'd1;
      if (low_zero) begin
        remaining_high <= remaining_high - 16'd1;
      end
      request <= low_zero && high_zero;
    end
  end

  // ===========================================================================
  // Sweep order: PVC data ways, tags, IOTLB ways
  // ===========================================================================

  logic last_way;

  always_comb begin
    case (target)
      SCRUB_DATA: last_way = way == 2'd1;
      SCRUB_TAG:  last_way = 1'b1;
      default:    last_way = way == 2'd3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= SCRUB_DATA;
      way    <= '0;
      set    <= '0;
    end else if (grant) begin
      set <= set + 8'd1;
      if (set == 8'hff) begin
        if (last_way) begin
          way    <= '0;
          target <= (target == SCRUB_TLB) ? SCRUB_DATA : target + 2'd1;
        end else begin
          way <= way + 2'd1;
        end
      end
    end
  end

endmodule
