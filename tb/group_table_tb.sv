// ===========================================================================
// group_table_tb.sv : unit bench of the group table vote
// ===========================================================================

`timescale 1ns / 1ps

module group_table_tb;

  // =========================================================================
  // Clock, reset and design
  // =========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        master_write = 1'b0;
  logic        group_write  = 1'b0;
  logic [3:0]  write_index  = '0;
  logic [20:0] write_data   = '0;
  logic [3:0]  read_index   = '0;
  logic [3:0]  read_master;
  logic [20:0] read_group;
  logic [3:0]  master = '0;
  logic        master_enable;
  logic [2:0]  group;
  logic        table_mode;
  logic [19:0] base;
  logic        upset;

  always #3.571 clk = ~clk;

  group_table dut (.*);

  // =========================================================================
  // Expected contents and checks
  // =========================================================================

  logic [3:0]  master_value[16];
  logic [20:0] group_value[8];
  int          upsets_seen = 0;
  bit          failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0t ERROR %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge clk) if (rst_n && upset) upsets_seen++;

  // Every copy, the vote and the lookup port against the written values
  task automatic check_all(string when, bit copies_too);
    for (int m = 0; m < 16; m++) begin
      read_index = 4'(m);
      master     = 4'(m);
      #0.1;
      if (read_master != master_value[m])
        fail($sformatf("%s: MASTER%0d reads %h, expected %h", when, m, read_master, master_value[m]));
      if ({master_enable, group} != master_value[m])
        fail($sformatf("%s: lookup of master %0d gives %b/%0d", when, m, master_enable, group));
      if ({table_mode, base} != group_value[master_value[m][2:0]])
        fail($sformatf("%s: lookup of master %0d gives group entry %h", when, m, {table_mode, base}));
      if (m < 8 && read_group != group_value[m])
        fail($sformatf("%s: GROUP%0d reads %h, expected %h", when, m, read_group, group_value[m]));
      if (copies_too && (dut.copy0_master[m] != master_value[m] || dut.copy1_master[m] != master_value[m] ||
                         dut.copy2_master[m] != master_value[m]))
        fail($sformatf("%s: a copy of MASTER%0d was not rewritten", when, m));
      if (copies_too && m < 8 && (dut.copy0_group[m] != group_value[m] || dut.copy1_group[m] != group_value[m] ||
                                  dut.copy2_group[m] != group_value[m]))
        fail($sformatf("%s: a copy of GROUP%0d was not rewritten", when, m));
    end
  endtask

  // One bit of one copy flips between clock edges
  task automatic flip(int copy, bit is_group, int index, int bit_index);
    case ({copy[1:0], is_group})
      3'b000: dut.copy0_master[index][bit_index] = ~dut.copy0_master[index][bit_index];
      3'b010: dut.copy1_master[index][bit_index] = ~dut.copy1_master[index][bit_index];
      3'b100: dut.copy2_master[index][bit_index] = ~dut.copy2_master[index][bit_index];
      3'b001: dut.copy0_group[index][bit_index]  = ~dut.copy0_group[index][bit_index];
      3'b011: dut.copy1_group[index][bit_index]  = ~dut.copy1_group[index][bit_index];
      default: dut.copy2_group[index][bit_index] = ~dut.copy2_group[index][bit_index];
    endcase
  endtask

  task automatic write_register(bit is_group, int index, logic [20:0] value);
    @(negedge clk);
    master_write = !is_group;
    group_write  = is_group;
    write_index  = 4'(index);
    write_data   = value;
    @(negedge clk);
    master_write = 1'b0;
    group_write  = 1'b0;
    if (is_group) group_value[index] = value;
    else master_value[index] = value[3:0];
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int expected_upsets;
    $timeformat(-9, 1, " ns", 0);
    foreach (master_value[i]) master_value[i] = '0;
    foreach (group_value[i]) group_value[i] = '0;
    #20;
    rst_n = 1'b1;
    check_all("after reset", 1'b1);

    // table contents
    for (int m = 0; m < 16; m++) write_register(1'b0, m, 21'($urandom));
    for (int g = 0; g < 8; g++) write_register(1'b1, g, 21'($urandom));
    @(negedge clk);
    check_all("after writes", 1'b1);
    if (upsets_seen != 0) fail($sformatf("%0d upsets flagged without any upset", upsets_seen));

    // single upsets in one copy, each corrected by the next edge
    expected_upsets = 0;
    for (int trial = 0; trial < 400; trial++) begin
      int copy;
      bit is_group;
      int index;
      copy     = $urandom_range(2, 0);
      is_group = 1'($urandom);
      index    = is_group ? $urandom_range(7, 0) : $urandom_range(15, 0);
      @(negedge clk);
      flip(copy, is_group, index, is_group ? $urandom_range(20, 0) : $urandom_range(3, 0));
      expected_upsets++;
      check_all($sformatf("upset %0d before the edge", trial), 1'b0);
      @(negedge clk);
      check_all($sformatf("upset %0d after the edge", trial), 1'b1);
    end
    repeat (2) @(negedge clk);
    if (upsets_seen != expected_upsets)
      fail($sformatf("%0d upsets flagged, %0d injected", upsets_seen, expected_upsets));

    // upsets in two copies at different bits of one entry
    @(negedge clk);
    flip(0, 1'b1, 3, 4);
    flip(2, 1'b1, 3, 17);
    flip(1, 1'b0, 9, 2);
    check_all("upsets in two copies", 1'b0);
    @(negedge clk);
    check_all("after upsets in two copies", 1'b1);

    // a write in the cycle of an upset wins
    @(negedge clk);
    flip(1, 1'b0, 5, 0);
    master_write = 1'b1;
    write_index  = 4'd5;
    write_data   = 21'h00000a;
    @(negedge clk);
    master_write = 1'b0;
    master_value[5] = 4'ha;
    check_all("write beside an upset", 1'b1);

    $display("group_table_tb: %0d upsets flagged", upsets_seen);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
  end

endmodule
