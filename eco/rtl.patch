--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -14,7 +14,7 @@
   output logic        estimate_write,
   output logic [7:0]  estimate_address,
   output logic [63:0] estimate_write_data,
-  // Ignore the lock bits and LLR fields
+  // Ignore the spare estimate bits and the LLR fields
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0] estimate_read_data,
   output logic        llr_estimator_enable,
@@ -48,6 +48,7 @@
   localparam logic [7:0] CORRELATION_BASE = 8'd128;
   localparam logic [6:0] LAST_SYMBOL = 7'd95;
   localparam int DECISION_BIT = 24;
+  localparam int LOCK_BIT = 48;
 
   // A register loaded in one of these slots shows its value in the next.
   localparam logic [5:0] GATHER_LAST_READ = 6'd6;
@@ -56,12 +57,13 @@
   localparam logic [5:0] DECIDED_SEND = 6'd10;
   localparam logic [5:0] READ_PREVIOUS = 6'd21;
   localparam logic [5:0] READ_MIDDLE = 6'd22;
-  localparam logic [5:0] WRITE_CORRELATION = 6'd24;
-  localparam logic [5:0] READ_FOLLOWING = 6'd25;
+  localparam logic [5:0] READ_LOCK = 6'd23;
+  localparam logic [5:0] WRITE_CORRELATION = 6'd26;
+  localparam logic [5:0] READ_FOLLOWING = 6'd27;
   localparam logic [5:0] CORRELATION_ARRIVES = 6'd23;
   localparam logic [5:0] TAKE_PREVIOUS = 6'd24;
   localparam logic [5:0] TAKE_MIDDLE = 6'd25;
-  localparam logic [5:0] WEIGHT_SEND = 6'd28;
+  localparam logic [5:0] WEIGHT_SEND = 6'd30;
 
   function automatic logic [7:0] stored_estimate(input logic [14:0] correlation);
     logic signed [11:0] shifted;
@@ -282,6 +284,7 @@
   // Address the estimates memory
   logic              read_previous;
   logic              read_middle;
+  logic              read_lock;
   logic              write_correlation;
   logic              read_following;
   logic signed [7:0] symbol_previous;
@@ -291,17 +294,30 @@
 
   assign read_previous = later && weight_window && slot == READ_PREVIOUS;
   assign read_middle = later && weight_window && slot == READ_MIDDLE;
+  assign read_lock = burst_window && slot == READ_LOCK;
   assign write_correlation = burst_window && slot == WRITE_CORRELATION;
   assign read_following = weight_window && slot == READ_FOLLOWING;
   assign symbol_previous = window < 8'sd0 ? 8'sd0 : window;
   assign symbol_middle = window + 8'sd1;
   assign symbol_following = window >= LAST_WEIGHT_WINDOW ? 8'(LAST_SYMBOL) : window + 8'sd2;
 
+  // Hold the previous symbol's estimate where the lock bit is clear.
+  // Symbol 0 holds zero, because the middle word is not read in window -2.
+  logic [47:0] estimate_middle_held;
+  logic [50:0] estimate_middle;
+
+  assign estimate_middle_held = window == FIRST_WINDOW ? 48'd0 : estimate_middle[47:0];
+
   always_comb begin
     correlation_word = '0;
     for (int finger = 0; finger < 3; finger++) begin
-      correlation_word[16 * finger +: 8] = stored_estimate(held_i[finger]);
-      correlation_word[16 * finger + 8 +: 8] = stored_estimate(held_q[finger]);
+      if (estimate_read_data[LOCK_BIT + finger]) begin
+        correlation_word[16 * finger +: 8] = stored_estimate(held_i[finger]);
+        correlation_word[16 * finger + 8 +: 8] = stored_estimate(held_q[finger]);
+      end else begin
+        correlation_word[16 * finger +: 16] = estimate_middle_held[16 * finger +: 16];
+      end
+      correlation_word[LOCK_BIT + finger] = estimate_read_data[LOCK_BIT + finger];
     end
   end
 
@@ -337,12 +353,14 @@
       estimate_write <= 1'b0;
       estimate_address <= '0;
     end else begin
-      estimate_enable <= read_previous || read_middle || write_correlation || read_following;
+      estimate_enable <= read_previous || read_middle || read_lock || write_correlation || read_following;
       estimate_write <= write_correlation;
       if (read_previous) begin
         estimate_address <= CORRELATION_BASE | symbol_previous;
       end else if (read_middle) begin
         estimate_address <= CORRELATION_BASE | symbol_middle;
+      end else if (read_lock) begin
+        estimate_address <= symbol_following;
       end else if (write_correlation) begin
         estimate_address <= CORRELATION_BASE | symbol_following;
       end else if (read_following && first_iteration) begin
@@ -355,9 +373,8 @@
     end
   end
 
-  // Keep the two earlier estimates
+  // Keep the two earlier estimates, and the middle one's lock bits
   logic [47:0] estimate_previous;
-  logic [47:0] estimate_middle;
 
   always_ff @(posedge symbol_clk) begin
     if (later && weight_window && slot == TAKE_PREVIOUS) begin
@@ -367,11 +384,16 @@
 
   always_ff @(posedge symbol_clk) begin
     if (later && weight_window && slot == TAKE_MIDDLE) begin
-      estimate_middle <= estimate_read_data[47:0];
+      estimate_middle <= estimate_read_data[50:0];
     end
   end
 
-  // Smooth and send the weights
+  // Take the lock bits of the weight's symbol
+  logic [2:0] weight_lock;
+
+  assign weight_lock = first_iteration ? estimate_read_data[LOCK_BIT +: 3] : estimate_middle[LOCK_BIT +: 3];
+
+  // Smooth and send the weights, zero for an unlocked finger
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       weight_valid <= 1'b0;
@@ -383,7 +405,10 @@
   always_ff @(posedge symbol_clk) begin
     if (weight_window && slot == WEIGHT_SEND) begin
       for (int finger = 0; finger < 3; finger++) begin
-        if (first_iteration) begin
+        if (!weight_lock[finger]) begin
+          weight_i[8 * finger +: 8] <= 8'd0;
+          weight_q[8 * finger +: 8] <= 8'd0;
+        end else if (first_iteration) begin
           weight_i[8 * finger +: 8] <= estimate_read_data[16 * finger +: 8];
           weight_q[8 * finger +: 8] <= estimate_read_data[16 * finger + 8 +: 8];
         end else begin
