# Testbench of release 2.1: the chip ID of revision 04h.
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -38,7 +38,7 @@
   localparam logic [6:0]  REGISTER_ID          = 7'h00;
   localparam logic [6:0]  REGISTER_ECC_COUNT   = 7'h03;
   localparam logic [6:0]  REGISTER_UPSET_COUNT = 7'h04;
-  localparam logic [31:0] CHIP_ID              = 32'h4553_4e03;
+  localparam logic [31:0] CHIP_ID              = 32'h4553_4e04;
 
   function automatic answer_t grant(logic [19:0] page);
     return '{result: RESULT_GRANT, reason: REASON_NONE, page: page};
