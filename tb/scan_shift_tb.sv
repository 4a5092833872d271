// ===========================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int COMPARE = 64;

  logic        core_clk;
  logic        link_in_clk;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        link_in_valid;
  logic [15:0] link_in_data;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  logic        mbist_en;
  wire         link_out_clk;
  wire         link_out_valid;
  wire  [15:0] link_out_data;
  wire         spi_miso;
  wire         mbist_done;
  wire         mbist_fail;
  wire         mon_tid;
  wire         mon_temp;

  esino_iommu dut (.*);

  // 20 MHz shift clock
  initial begin
    core_clk = 1'b0;
    forever #25 core_clk = ~core_clk;
  end

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    link_in_clk   = 1'b0;
    core_rst_n    = 1'b1;
    link_rst_n    = 1'b1;
    link_in_valid = 1'b0;
    link_in_data  = '0;
    spi_sck       = 1'b0;
    spi_cs_n      = 1'b1;
    spi_mosi      = 1'b0;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    mbist_en      = 1'b0;

    // chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
    end

    // A bit put on link_in_data[i] before edge n must show on
    // link_out_data[i] after edge n + length - 1, and not one edge earlier
    // or later.
    for (int edge_count = 1; edge_count <= longest + COMPARE; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        link_in_data[chain] = pattern[chain][edge_count - 1];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - length[chain];
        if (first >= 0 && link_out_data[chain] !== pattern[chain][first]) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: bit %0d shifted in came out as %b after %0d edges", chain, first,
                     link_out_data[chain], edge_count);
          end
          errors[chain]++;
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], errors[chain],
               longest + COMPARE - length[chain] + 1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $fatal(1, "scan shift failed on chain %0d", chain);
      end
    end
    $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
