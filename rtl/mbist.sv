// ===========================================================================
// mbist.sv : March C- controller for all macros in parallel
// ===========================================================================

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_cmp,
  output logic [1:0]  bist_expect,
  input  logic [10:0] bist_fail,
  output logic        done,
  output logic        fail
);

  // March C- elements, with the solid background of each wrapper
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // The wrappers compare two cycles after a read leaves the output
  // registers: one for the macro's input register, one for the read register.
  localparam int COMPARE_DELAY = 2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [1:0] drain_count;

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  logic       two_ops;
  logic       going_down;
  logic       read_op;
  logic       op_value;
  logic       element_end;
  logic       address_end;
  logic [7:0] address_first;

  assign two_ops     = (element != 3'd0) && (element != ELEMENT_LAST);
  assign going_down  = (element == 3'd3) || (element == 3'd4);
  assign address_end = going_down ? (address == 8'h00) : (address == 8'hFF);
  assign element_end = address_end && (!two_ops || second_op);

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse.
  always_comb begin
    read_op  = 1'b0;
    op_value = 1'b0;
    case (element)
      3'd0: begin
        op_value = 1'b0;
      end
      3'd1, 3'd3: begin
        read_op  = !second_op;
        op_value = second_op;
      end
      3'd2, 3'd4: begin
        read_op  = !second_op;
        op_value = !second_op;
      end
      default: begin
        read_op  = 1'b1;
        op_value = 1'b0;
      end
    endcase
  end

  always_comb begin
    address_first = 8'h00;
    if ((element == 3'd2) || (element == 3'd3)) begin
      address_first = 8'hFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      element     <= '0;
      address     <= '0;
      second_op   <= 1'b0;
      drain_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else if (!element_end) begin
            second_op <= 1'b0;
            address   <= going_down ? address - 8'd1 : address + 8'd1;
          end else if (element != ELEMENT_LAST) begin
            second_op <= 1'b0;
            element   <= element + 3'd1;
            address   <= address_first;
          end else begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            phase <= FINISHED;
          end
        end
        default: begin
          phase <= FINISHED;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Macro port and compare
  // -------------------------------------------------------------------------
  logic [COMPARE_DELAY:0] compare_pipe;
  logic [COMPARE_DELAY:0] expect_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= '0;
      compare_pipe <= '0;
      expect_pipe  <= '0;
    end else begin
      if (phase != IDLE) begin
        bist_en <= 1'b1;
      end
      bist_men     <= (phase == RUN);
      bist_wen     <= (phase == RUN) && !read_op;
      bist_addr    <= address;
      bist_pattern <= {1'b0, op_value};
      compare_pipe <= {compare_pipe[COMPARE_DELAY-1:0], (phase == RUN) && read_op};
      expect_pipe  <= {expect_pipe[COMPARE_DELAY-1:0], op_value};
    end
  end

  assign bist_cmp    = compare_pipe[COMPARE_DELAY];
  assign bist_expect = {1'b0, expect_pipe[COMPARE_DELAY]};

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if ((phase == FINISHED) && !done) begin
      done <= 1'b1;
      fail <= |bist_fail;
    end
  end

endmodule
