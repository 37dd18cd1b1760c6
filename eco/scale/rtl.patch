--- a/rtl/driftwood_demod.sv
+++ b/rtl/driftwood_demod.sv
@@ -55,6 +55,7 @@ module driftwood_demod #(
   logic encoder_done;
   logic first_iteration;
   logic last_iteration;
+  logic [1:0] scale_setting;
   logic front_phase;
   logic decoder_phase;
   logic encoder_phase;
@@ -290,7 +291,8 @@ module driftwood_demod #(
     .access_write_data  (access_write_data),
     .acknowledge_toggle (acknowledge_toggle),
     .access_read_data   (access_read_data),
-    .core_ready         (core_ready)
+    .core_ready         (core_ready),
+    .scale_setting      (scale_setting)
   );
 
   register_port u_register_port (
@@ -467,6 +469,7 @@ module driftwood_demod #(
     .reset_n                  (core_reset_n),
     .decoder_start            (decoder_start),
     .first_iteration          (first_iteration),
+    .scale_setting            (scale_setting),
     .decoder_done             (decoder_done),
     .llr_decoder_enable       (llr_decoder_enable),
     .llr_decoder_write        (llr_decoder_write),
--- a/rtl/frame_sequencer.sv
+++ b/rtl/frame_sequencer.sv
@@ -23,13 +23,14 @@ module frame_sequencer (
   input  logic        request_toggle,
   input  logic        access_write,
   input  logic [7:0]  access_address,
-  // only CONTROL.enable and STATUS.west_error take data
+  // only the CONTROL fields and STATUS.west_error take data
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] access_write_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic        acknowledge_toggle,
   output logic [31:0] access_read_data,
-  output logic        core_ready
+  output logic        core_ready,
+  output logic [1:0]  scale_setting
 );
 
   localparam logic [2:0] LAST_ITERATION = 3'd5;
@@ -272,7 +273,7 @@ module frame_sequencer (
   // Read the core registers
   always_comb begin
     case (access_address)
-      ADDRESS_CONTROL:      read_value = {31'd0, control_enable};
+      ADDRESS_CONTROL:      read_value = {29'd0, scale_setting, control_enable};
       ADDRESS_STATUS:       read_value = {30'd0, west_error, output_owed | frame_waiting | loading};
       ADDRESS_FRAME_COUNT:  read_value = {16'd0, frame_count};
       ADDRESS_ERROR_COUNT:  read_value = {16'd0, error_count};
@@ -294,6 +295,7 @@ module frame_sequencer (
   always_ff @(posedge status_clk or negedge reset_n) begin
     if (!reset_n) begin
       control_enable <= 1'b1;
+      scale_setting <= 2'd0;
       west_error <= 1'b0;
       frame_count <= 16'd0;
       error_count <= 16'd0;
@@ -301,6 +303,7 @@ module frame_sequencer (
     end else begin
       if (control_write) begin
         control_enable <= access_write_data[0];
+        scale_setting <= access_write_data[2:1];
       end
 
       if (beat_error) begin
--- a/rtl/siso_decoder.sv
+++ b/rtl/siso_decoder.sv
@@ -4,6 +4,7 @@ module siso_decoder (
   input  logic        reset_n,
   input  logic        decoder_start,
   input  logic        first_iteration,
+  input  logic [1:0]  scale_setting,
   output logic        decoder_done,
 
   output logic        llr_decoder_enable,
@@ -728,16 +729,39 @@ module siso_decoder (
     end
   end
 
-  // Scale by 3/4 and saturate
-  logic signed [13:0] extrinsic_scaled;
+  // Take the extrinsic scale for the frame
+  // The frame keeps the setting that CONTROL holds as its first decoder pass
+  // starts, and a write in that cycle applies from the next frame.
+  logic [1:0] extrinsic_scale;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      extrinsic_scale <= 2'd0;
+    end else if (decoder_start && first_iteration) begin
+      extrinsic_scale <= scale_setting;
+    end
+  end
+
+  // Scale by 6, 5, 7 or 8 eighths and saturate
+  // The scaled value is 8 E less 2 E and E as the scale selects, so that
+  // two adders serve all four scales.
+  logic               subtract_double;
+  logic               subtract_single;
+  logic signed [14:0] extrinsic_eighths;
+  logic signed [11:0] extrinsic_scaled;
   logic signed [7:0]  extrinsic_value;
 
-  assign extrinsic_scaled = (14'(extrinsic_difference) + (14'(extrinsic_difference) <<< 1)) >>> 2;
+  assign subtract_double = !extrinsic_scale[1];
+  assign subtract_single = extrinsic_scale[1] ^ extrinsic_scale[0];
+  assign extrinsic_eighths = (15'(extrinsic_difference) <<< 3)
+                           - (subtract_double ? (15'(extrinsic_difference) <<< 1) : 15'sd0)
+                           - (subtract_single ? 15'(extrinsic_difference) : 15'sd0);
+  assign extrinsic_scaled = 12'(extrinsic_eighths >>> 3);
 
   always_ff @(posedge clk) begin
-    if (extrinsic_scaled > 14'sd127) begin
+    if (extrinsic_scaled > 12'sd127) begin
       extrinsic_value <= 8'sd127;
-    end else if (extrinsic_scaled < -14'sd127) begin
+    end else if (extrinsic_scaled < -12'sd127) begin
       extrinsic_value <= -8'sd127;
     end else begin
       extrinsic_value <= extrinsic_scaled[7:0];
