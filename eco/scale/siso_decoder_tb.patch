--- a/tb/unit/siso_decoder_tb.sv
+++ b/tb/unit/siso_decoder_tb.sv
@@ -15,6 +15,7 @@
   localparam int CASE_LINES = HELD_BASE + WORDS;
   localparam logic [63:0] FIRST_ITERATION = 64'd1;
   localparam logic [63:0] KEEP_EXTRINSIC = 64'd2;
+  localparam int SCALE_SHIFT = 4;
 
   logic clk = 1'b0;
   logic reset_n = 1'b0;
@@ -27,6 +28,7 @@
   // Bench-driven ports
   logic        decoder_start = 1'b0;
   logic        first_iteration = 1'b0;
+  logic [1:0]  scale_setting = '0;
   logic        llr_load_enable = 1'b0;
   logic [7:0]  llr_load_address = '0;
   logic [31:0] llr_load_write_data = '0;
@@ -68,6 +70,7 @@
     .reset_n                  (reset_n),
     .decoder_start            (decoder_start),
     .first_iteration          (first_iteration),
+    .scale_setting            (scale_setting),
     .decoder_done             (decoder_done),
     .llr_decoder_enable       (llr_decoder_enable),
     .llr_decoder_write        (llr_decoder_write),
@@ -355,7 +358,14 @@
     load_memories((flags & KEEP_EXTRINSIC) != 0);
     repeat ($urandom_range(0, 5)) @(negedge clk);
 
+    // Offer the case's scale to a first iteration, and another one to a later pass, which
+    // must keep the scale that the decoder took in the first
     first_iteration <= (flags & FIRST_ITERATION) != 0;
+    if ((flags & FIRST_ITERATION) != 0) begin
+      scale_setting <= flags[SCALE_SHIFT +: 2];
+    end else begin
+      scale_setting <= ~flags[SCALE_SHIFT +: 2];
+    end
     decoder_start <= 1'b1;
     @(negedge clk);
     decoder_start <= 1'b0;
@@ -373,21 +383,25 @@
           $sformatf("%s: pass took %0d cycles, expected %0d", name, done_cycle - start_cycle, PASS_CYCLES));
     check(metric_writes == 2 * STEPS, $sformatf("%s: %0d metric writes", name, metric_writes));
     check(extrinsic_writes == EXTRINSIC_WRITES, $sformatf("%s: %0d extrinsic writes", name, extrinsic_writes));
-    $display("siso_decoder_tb: %s: pass of %0d cycles, %0d metric and %0d extrinsic writes",
-             name, done_cycle - start_cycle, metric_writes, extrinsic_writes);
+    $display("siso_decoder_tb: %s: extrinsic scale %0d, pass of %0d cycles, %0d metric and %0d extrinsic writes",
+             name, flags[SCALE_SHIFT +: 2], done_cycle - start_cycle, metric_writes, extrinsic_writes);
     check_extrinsic(name);
     check_held(name);
   endtask
 
   initial begin
     string list_path;
+    string list_name;
     string line;
     int    list;
     int    cases;
 
     cases = 0;
     void'($value$plusargs("directory=%s", directory));
-    list_path = {directory, "/siso_cases.txt"};
+    if (!$value$plusargs("cases=%s", list_name)) begin
+      list_name = "siso_cases.txt";
+    end
+    list_path = {directory, "/", list_name};
     list = $fopen(list_path, "r");
     if (list == 0) begin
       $fatal(1, "siso_decoder_tb: cannot open %s", list_path);
