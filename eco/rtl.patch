--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -97,6 +97,9 @@
   logic [16:0] corrected_sum;
   logic [16:0] failed_sum;
 
+  // A read clears a counter at the edge that takes it and keeps the
+  // events of that edge, so that no event falls between the read and the
+  // clear.
   assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_words);
   assign failed_sum    = {1'b0, failed_count} + 17'(failed_words);
 
@@ -107,6 +110,9 @@
     end else if (access && reg_write && select_ecc) begin
       corrected_count <= '0;
       failed_count    <= '0;
+    end else if (access && select_ecc) begin
+      corrected_count <= 16'(corrected_words);
+      failed_count    <= 16'(failed_words);
     end else begin
       corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
       failed_count    <= failed_sum[16] ? 16'hffff : failed_sum[15:0];
@@ -118,6 +124,8 @@
       upset_count <= '0;
     end else if (access && reg_write && select_upset) begin
       upset_count <= '0;
+    end else if (access && select_upset) begin
+      upset_count <= 16'(upset);
     end else if (upset && upset_count != 16'hffff) begin
       upset_count <= upset_count + 16'd1;
     end
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -36,7 +36,7 @@
   input  logic         scan_select
 );
 
-  localparam logic [31:0] CHIP_ID        = 32'h4553_4E01;
+  localparam logic [31:0] CHIP_ID        = 32'h4553_4E02;
   localparam logic [1:0]  STATUS_OK      = 2'd0;
   localparam logic [1:0]  STATUS_NO_CORE = 2'd1;
   localparam logic [1:0]  STATUS_BAD     = 2'd2;
