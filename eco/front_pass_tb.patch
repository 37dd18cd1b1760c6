--- a/tb/unit/front_pass_tb.sv
+++ b/tb/unit/front_pass_tb.sv
@@ -13,8 +13,8 @@
   localparam int WORDS = 226;
   localparam int LANE_ENTRIES = 4096;
   localparam int LAST_DECISION_SLOT = 7;
-  localparam int FREE_SLOT = 24;
-  localparam int WEIGHT_SLOT = 29;
+  localparam int FREE_SLOT = 25;
+  localparam int WEIGHT_SLOT = 31;
   localparam int CORRELATION_SLOT = 23;
 
   logic clk;
