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

  logic [31:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
      request <= 1'b0;
    end else if (grant) begin
      elapsed <= '0;
      request <= 1'b0;
    end else if (enable && !request) begin
      elapsed <= elapsed + 32'd1;
      request <= elapsed >= interval;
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
