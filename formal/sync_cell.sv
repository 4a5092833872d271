// ===========================================================================
// sync_cell.sv : formal synchronizer model with a free extra edge
// ===========================================================================

// Stands in for the two-flop chain in the queue proofs. A first stage that
// samples a bit inside its setup window may keep the bit's old value for
// one more destination edge, so every change takes two or three edges,
// drawn freely per bit and per edge. A bit is inside the window only while
// the crossing path can still be settling. Every crossing path is shorter
// than either clock period, so a change launched at a source edge has
// settled by the next source edge. A change made by the source's
// asynchronous reset can come at any time, so it stays open until two
// source edges have passed. Either way only the first destination edge
// after a change can be late, since a destination period is also longer
// than the path. At the first edge after the destination reset ends, every
// high bit may also be missed. A change is never overtaken by a later one,
// since the late value is the one just before the change.
// The proof script connects source_clk and source_clk_next.

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // settling window, in global steps
  logic             source_clk;
  logic             source_clk_next;
  logic             source_clk_step = 1'b0;
  logic             source_rise;
  logic             source_rise_next;
  logic             clk_step = 1'b0;
  logic [WIDTH-1:0] d_step   = '0;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] moved        = '0;
  logic [WIDTH-1:0] reset_change = '0;
  logic [WIDTH-1:0] passed_once  = '1;
  logic [WIDTH-1:0] passed_twice = '1;
  logic [WIDTH-1:0] clocked;
  logic [WIDTH-1:0] open_clocked;
  logic [WIDTH-1:0] open_reset;
  logic [WIDTH-1:0] open;

  assign source_rise      = source_clk && !source_clk_step;
  assign source_rise_next = !source_clk && source_clk_next;
  assign changed          = d ^ d_step;

  // Source edges are counted up to the step of the destination edge, and
  // a change in the step of a destination edge comes after that edge.
  assign clocked      = (changed & {WIDTH{source_rise}}) | (~changed & ~reset_change);
  assign open_clocked = (changed & {WIDTH{!source_rise_next}})
                      | (~passed_once & {WIDTH{!source_rise && !source_rise_next}});
  assign open_reset   = changed | (~passed_twice & ~(passed_once & {WIDTH{source_rise || source_rise_next}}));
  assign open         = (changed | moved) & ((clocked & open_clocked) | (~clocked & open_reset));

  always @($global_clock) begin
    source_clk_step <= source_clk;
    clk_step        <= clk;
    d_step          <= d;
    moved           <= (clk && !clk_step) ? '0 : (moved | changed);
    for (int i = 0; i < WIDTH; i++) begin
      if (changed[i]) begin
        reset_change[i] <= !source_rise;
        passed_once[i]  <= 1'b0;
        passed_twice[i] <= 1'b0;
      end else if (source_rise) begin
        passed_twice[i] <= passed_once[i];
        passed_once[i]  <= 1'b1;
      end
    end
  end

  // chain, with the draw left open in a miter so that the script can share it
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             fresh;
  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0] choice;
  logic [WIDTH-1:0] late;

`ifndef MITER
  assign choice   = $anyseq;
`endif
  assign eligible = open | (fresh ? d : '0);
  assign late     = eligible & choice;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= '0;
      second <= '0;
      fresh  <= 1'b1;
    end else begin
      first  <= d ^ late;
      second <= first;
      fresh  <= 1'b0;
    end
  end

  assign q = second;

endmodule
