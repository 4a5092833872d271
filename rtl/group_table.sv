// ===========================================================================
// group_table.sv : triplicated self-correcting master and group table
// ===========================================================================

module group_table (
  input  logic        clk,
  input  logic        rst_n,

  // register writes
  input  logic        master_write,
  input  logic        group_write,
  input  logic [3:0]  write_index,
  input  logic [20:0] write_data,

  // register reads
  input  logic [3:0]  read_index,
  output logic [3:0]  read_master,
  output logic [20:0] read_group,

  // lookup
  input  logic [3:0]  master,
  output logic        master_enable,
  output logic [2:0]  group,
  output logic        table_mode,
  output logic [19:0] base,

  // one pulse per cycle in which voting corrected a bit
  output logic        upset
);

  // ===========================================================================
  // Copies
  // ===========================================================================

  // The three copies are kept as separate arrays on purpose: the floorplan
  // fences them apart by name, so synthesis must never merge them.
  // master entry {enable, group}, group entry {table mode, base page}
  logic [3:0]  copy0_master [16];
  logic [3:0]  copy1_master [16];
  logic [3:0]  copy2_master [16];
  logic [20:0] copy0_group [8];
  logic [20:0] copy1_group [8];
  logic [20:0] copy2_group [8];

  // ===========================================================================
  // Voting
  // ===========================================================================

  logic [3:0]  voted_master [16];
  logic [20:0] voted_group [8];
  logic [15:0] master_upset;
  logic [7:0]  group_upset;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      voted_master[m] = (copy0_master[m] & copy1_master[m])
                      | (copy1_master[m] & copy2_master[m])
                      | (copy0_master[m] & copy2_master[m]);
      master_upset[m] = (copy0_master[m] != copy1_master[m]) | (copy1_master[m] != copy2_master[m]);
    end
    for (int g = 0; g < 8; g++) begin
      voted_group[g] = (copy0_group[g] & copy1_group[g])
                     | (copy1_group[g] & copy2_group[g])
                     | (copy0_group[g] & copy2_group[g]);
      group_upset[g] = (copy0_group[g] != copy1_group[g]) | (copy1_group[g] != copy2_group[g]);
    end
  end

  // ===========================================================================
  // Write-back of the vote, or of a register write
  // ===========================================================================

  logic [3:0]  next_master [16];
  logic [20:0] next_group [8];

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      next_master[m] = voted_master[m];
      if (master_write && write_index == 4'(m)) begin
        next_master[m] = write_data[3:0];
      end
    end
    for (int g = 0; g < 8; g++) begin
      next_group[g] = voted_group[g];
      if (group_write && write_index == 4'(g)) begin
        next_group[g] = write_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0_master <= '{default: '0};
      copy0_group  <= '{default: '0};
    end else begin
      copy0_master <= next_master;
      copy0_group  <= next_group;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy1_master <= '{default: '0};
      copy1_group  <= '{default: '0};
    end else begin
      copy1_master <= next_master;
      copy1_group  <= next_group;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy2_master <= '{default: '0};
      copy2_group  <= '{default: '0};
    end else begin
      copy2_master <= next_master;
      copy2_group  <= next_group;
    end
  end

  // ===========================================================================
  // Upset flag
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= (|master_upset) | (|group_upset);
    end
  end

  // ===========================================================================
  // Reads
  // ===========================================================================

  logic [20:0] master_group_entry;

  assign read_master = voted_master[read_index];
  assign read_group  = voted_group[read_index[2:0]];

  assign master_enable      = voted_master[master][3];
  assign group              = voted_master[master][2:0];
  assign master_group_entry = voted_group[group];
  assign table_mode         = master_group_entry[20];
  assign base               = master_group_entry[19:0];

endmodule
