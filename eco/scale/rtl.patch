--- a/rtl/driftwood_demod.sv
+++ b/rtl/driftwood_demod.sv
@@ -55,6 +55,7 @@ module driftwood_demod #(
   logic encoder_done;
   logic first_iteration;
   logic last_iteration;
+  logic [1:0] extrinsic_scale;
   logic front_phase;
   logic decoder_phase;
   logic encoder_phase;
@@ -290,7 +291,8 @@ module driftwood_demod #(
     .access_write_data  (access_write_data),
     .acknowledge_toggle (acknowledge_toggle),
     .access_read_data   (access_read_data),
-    .core_ready         (core_ready)
+    .core_ready         (core_ready),
+    .extrinsic_scale    (extrinsic_scale)
   );
 
   register_port u_register_port (
@@ -467,6 +469,7 @@ module driftwood_demod #(
     .reset_n                  (core_reset_n),
     .decoder_start            (decoder_start),
     .first_iteration          (first_iteration),
+    .extrinsic_scale          (extrinsic_scale),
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
+  output logic [1:0]  extrinsic_scale
 );
 
   localparam logic [2:0] LAST_ITERATION = 3'd5;
@@ -72,6 +73,7 @@ module frame_sequencer (
   logic        status_write;
 
   logic        control_enable;
+  logic [1:0]  control_scale;
   logic        west_error;
   logic [15:0] frame_count;
   logic [15:0] error_count;
@@ -272,7 +274,7 @@ module frame_sequencer (
   // Read the core registers
   always_comb begin
     case (access_address)
-      ADDRESS_CONTROL:      read_value = {31'd0, control_enable};
+      ADDRESS_CONTROL:      read_value = {29'd0, control_scale, control_enable};
       ADDRESS_STATUS:       read_value = {30'd0, west_error, output_owed | frame_waiting | loading};
       ADDRESS_FRAME_COUNT:  read_value = {16'd0, frame_count};
       ADDRESS_ERROR_COUNT:  read_value = {16'd0, error_count};
@@ -294,6 +296,7 @@ module frame_sequencer (
   always_ff @(posedge status_clk or negedge reset_n) begin
     if (!reset_n) begin
       control_enable <= 1'b1;
+      control_scale <= 2'd0;
       west_error <= 1'b0;
       frame_count <= 16'd0;
       error_count <= 16'd0;
@@ -301,6 +304,7 @@ module frame_sequencer (
     end else begin
       if (control_write) begin
         control_enable <= access_write_data[0];
+        control_scale <= access_write_data[2:1];
       end
 
       if (beat_error) begin
@@ -322,4 +326,14 @@ module frame_sequencer (
     end
   end
 
+  // Take the extrinsic scale for the frame that starts
+  // A write in the cycle in which a frame starts applies from the next frame.
+  always_ff @(posedge status_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      extrinsic_scale <= 2'd0;
+    end else if (start_frame) begin
+      extrinsic_scale <= control_scale;
+    end
+  end
+
 endmodule
--- a/rtl/siso_decoder.sv
+++ b/rtl/siso_decoder.sv
@@ -4,6 +4,7 @@ module siso_decoder (
   input  logic        reset_n,
   input  logic        decoder_start,
   input  logic        first_iteration,
+  input  logic [1:0]  extrinsic_scale,
   output logic        decoder_done,
 
   output logic        llr_decoder_enable,
@@ -728,16 +729,26 @@ module siso_decoder (
     end
   end
 
-  // Scale by 3/4 and saturate
-  logic signed [13:0] extrinsic_scaled;
+  // Scale by 6, 5, 7 or 8 eighths and saturate
+  // The scaled value is 8 E less 2 E and E as the field selects, so that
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
