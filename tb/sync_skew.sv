// ===========================================================================
// sync_skew.sv : synchronizer model that may take one more edge
// ===========================================================================

// Sign-off reads a model file only for a kit cell that the file defines,
// and includes it ahead of the RTL. This file defines the core supply pad,
// which has no function, so the sync_cell below is the first definition
// of that module and stands in every RTL run (the later one in
// rtl/sync_cell.sv is ignored), while every flop of a netlist keeps the
// kit's own model. The project's own bench builds list this file first
// for the same reason. The flat netlists hold no sync_cell, so the
// gate-level runs have no skew.
//
// A first stage that samples a changing input, or leaves reset with its
// input high, can resolve either way in silicon, so each bit draws per
// event whether its change takes two or three destination edges. A later
// change of the same bit never overtakes an earlier one. The draw takes no
// account of how early the change came, so a change can arrive after a
// later change of another bit of its bus, which the crossing bound rules
// out in silicon.
//
// Plusargs:
//   +seed=N                     the run's seed, mixed with the instance path
//   +sync_skew_force=NAME[,..]  every change of the named chains takes the
//                               extra edge; NAME is the end of the instance
//                               path, with [BIT] for one bit of a bus
//   +sync_skew_off              no random draws (forced chains still lag)
//
// A bench can also force chains while it runs, with the same names, and
// hold the random draws for a while (force_late, release_late,
// hold_draws). A netlist has no chains, so there these calls do nothing
// and the check that uses them runs without the lag.

package sync_skew_pkg;

  class chain_record;
    string      path;
    int         width;
    bit [63:0]  runtime_forced;
  endclass

  int          chains;
  int          forced_chains;
  int          unmatched_reported;
  chain_record records[$];
  bit          draws_held;

  function automatic bit name_matches(string path, string name);
    if (name.len() == 0 || name.len() > path.len()) return 1'b0;
    if (path.substr(path.len() - name.len(), path.len() - 1) != name) return 1'b0;
    return (name.len() == path.len()) || (path.getc(path.len() - name.len() - 1) == ".");
  endfunction

  // bits of one chain that a list of NAME or NAME[BIT] entries names
  function automatic bit [63:0] mask_of(string list, string path, int width);
    bit [63:0] mask;
    string     name;
    int        start;
    int        bracket;
    int        bit_index;
    mask  = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        name    = list.substr(start, i - 1);
        start   = i + 1;
        bracket = -1;
        for (int j = 0; j < name.len(); j++) begin
          if (name.getc(j) == "[") bracket = j;
        end
        if (bracket > 0) begin
          bit_index = name.substr(bracket + 1, name.len() - 2).atoi();
          name      = name.substr(0, bracket - 1);
          if (name_matches(path, name) && bit_index < width) mask[bit_index] = 1'b1;
        end else if (name_matches(path, name)) begin
          mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
        end
      end
    end
    return mask;
  endfunction

  // Replaces the chains forced at run time; the plusarg's chains stay
  // forced. In a model with chains, a list that names none is an error.
  function automatic int force_late(string list);
    int matched;
    matched = 0;
    foreach (records[i]) begin
      records[i].runtime_forced = mask_of(list, records[i].path, records[i].width);
      if (records[i].runtime_forced != '0) matched++;
    end
    if (list != "" && records.size() != 0 && matched == 0)
      $error("sync skew: force_late(%s) names no synchronizer chain", list);
    return matched;
  endfunction

  function automatic void release_late();
    foreach (records[i]) records[i].runtime_forced = '0;
  endfunction

  // No random draws while held; forced chains still lag
  function automatic void hold_draws(bit hold);
    draws_held = hold;
  endfunction

endpackage

// core supply pad, which has no function
module sg13g2_IOPadVdd ();
endmodule

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] forced;
  logic [31:0]      state;
  bit               drawing;
  bit               force_given;
  sync_skew_pkg::chain_record record;

  // xorshift32, one stream per instance
  function automatic bit draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  // seed, forced chains
  initial begin : setup
    string path;
    string list;
    int    seed;
    int    hash;

    // %m names this block, one level below the instance
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.getc(i) == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    sync_skew_pkg::chains += WIDTH;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hash = 32'h811c9dc5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ int'(path.getc(i))) * 32'h01000193;
    end
    state   = 32'(hash) ^ (32'(seed) * 32'h9e3779b9);
    if (state == '0) state = 32'h1;
    drawing = !$test$plusargs("sync_skew_off");
    forced  = '0;

    force_given = $value$plusargs("sync_skew_force=%s", list);
    if (force_given) begin
      forced = WIDTH'(sync_skew_pkg::mask_of(list, path, WIDTH));
      if (forced != '0) begin
        sync_skew_pkg::forced_chains++;
        $display("sync skew: extra edge forced on %s, bits %b", path, forced);
      end
    end

    record       = new();
    record.path  = path;
    record.width = WIDTH;
    sync_skew_pkg::records.push_back(record);
  end

  // A forced name that matches no chain must not pass unseen.
  initial begin
    #1;
    if (force_given && sync_skew_pkg::forced_chains == 0 && sync_skew_pkg::unmatched_reported == 0) begin
      sync_skew_pkg::unmatched_reported = 1;
      $error("sync skew: +sync_skew_force names no synchronizer chain");
    end
  end

  // first stage, one edge late on a drawn or forced change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      held  <= '0;
      late  <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (late[i]) begin
          first[i] <= held[i];
          held[i]  <= d[i];
          late[i]  <= (d[i] != held[i]);
        end else if ((d[i] != first[i]) && (forced[i] || record.runtime_forced[i]
                                            || (drawing && !sync_skew_pkg::draws_held && draw()))) begin
          held[i] <= d[i];
          late[i] <= 1'b1;
        end else begin
          first[i] <= d[i];
        end
      end
    end
  end

  // second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= first;
    end
  end

endmodule
