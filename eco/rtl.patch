--- a/rtl/esino_iommu.sv
+++ b/rtl/esino_iommu.sv
@@ -245,6 +245,21 @@
     .mbist_fail   (mbist_fail_core)
   );
 
+  // BIST done for the link domain
+  // Done and fail are set at one core edge and cross on chains of their
+  // own, and either chain can take one link edge more than the other. The
+  // link domain therefore takes done three core cycles later, which is
+  // more than one link period after fail has met the crossing limit.
+  logic [2:0] bist_done_delay;
+
+  always_ff @(posedge core_clk_pad or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      bist_done_delay <= '0;
+    end else begin
+      bist_done_delay <= {bist_done_delay[1:0], mbist_done_core};
+    end
+  end
+
   // core state in the link domain
   logic [1:0] core_state_seen;
   logic [1:0] core_state_last;
@@ -258,7 +273,7 @@
   ) u_sync_core_status (
     .clk   (link_clk),
     .rst_n (link_reset_n),
-    .d     ({mbist_fail_core, mbist_done_core, core_state}),
+    .d     ({mbist_fail_core, bist_done_delay[2], core_state}),
     .q     ({bist_fail_seen, bist_done_seen, core_state_seen})
   );
 
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -36,7 +36,7 @@
   input  logic         scan_select
 );
 
-  localparam logic [31:0] CHIP_ID        = 32'h4553_4E03;
+  localparam logic [31:0] CHIP_ID        = 32'h4553_4E04;
   localparam logic [1:0]  STATUS_OK      = 2'd0;
   localparam logic [1:0]  STATUS_NO_CORE = 2'd1;
   localparam logic [1:0]  STATUS_BAD     = 2'd2;
--- a/rtl/spi_target.sv
+++ b/rtl/spi_target.sv
@@ -33,6 +33,9 @@
   // All three pins pass equal chains, so MOSI is taken as it stood at the
   // detected clock edge. The clock runs at one eighth of the link clock at
   // most, so MOSI is stable for four link cycles around that edge.
+  // The chains are kept out of the link reset. Both clocks run through a
+  // reset, so the chains follow the pins, and a chip select that is high
+  // when the target leaves reset is seen high at once.
   logic sck_seen;
   logic cs_n_seen;
   logic mosi_seen;
@@ -41,7 +44,7 @@
     .WIDTH (3)
   ) u_sync_spi_pins (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     ({spi_sck, spi_cs_n, spi_mosi}),
     .q     ({sck_seen, cs_n_seen, mosi_seen})
   );
