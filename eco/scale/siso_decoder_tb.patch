--- a/tb/unit/siso_decoder_tb.sv
+++ b/tb/unit/siso_decoder_tb.sv
@@ -15,6 +15,7 @@
   localparam int CASE_LINES = HELD_BASE + WORDS;
   localparam logic [63:0] FIRST_ITERATION = 64'd1;
   localparam logic [63:0] KEEP_EXTRINSIC = 64'd2;
+  localparam int SCALE_SHIFT = 4;
 
   logic clk = 1'b0;
   logic reset_n = 1'b0;
@@ -23,10 +24,12 @@
 
   string directory = "tests/cases/unit/decoder";
   logic [63:0] vectors [CASE_LINES];
+  logic [63:0] other_vectors [CASE_LINES];
 
   // Bench-driven ports
   logic        decoder_start = 1'b0;
   logic        first_iteration = 1'b0;
+  logic [1:0]  scale_setting = '0;
   logic        llr_load_enable = 1'b0;
   logic [7:0]  llr_load_address = '0;
   logic [31:0] llr_load_write_data = '0;
@@ -68,6 +71,7 @@
     .reset_n                  (reset_n),
     .decoder_start            (decoder_start),
     .first_iteration          (first_iteration),
+    .scale_setting            (scale_setting),
     .decoder_done             (decoder_done),
     .llr_decoder_enable       (llr_decoder_enable),
     .llr_decoder_write        (llr_decoder_write),
@@ -283,8 +287,9 @@
 
   // Read the extrinsic memory back through port A. The data of a request
   // made in one loop pass is seen at the end of the next pass.
-  task automatic check_extrinsic(input string name);
+  task automatic check_extrinsic(input string name, input int other_scale = -1);
     int mismatches = 0;
+    int other_mismatches = 0;
     for (int word = 0; word <= INFO; word++) begin
       ext_load_enable <= word < INFO;
       ext_load_address <= (word < INFO) ? 8'(word) : 8'd0;
@@ -297,12 +302,24 @@
         end else begin
           check(1, "");
         end
+        if (ext_a_read_data !== other_vectors[OUTPUT_BASE + word - 1][15:0]) begin
+          other_mismatches++;
+        end
       end
     end
     ext_load_enable <= 1'b0;
     ext_load_address <= '0;
     @(negedge clk);
     $display("siso_decoder_tb: %s: %0d extrinsic words differ", name, mismatches);
+
+    // Check that the words are not those of the value that the pass must not use
+    if (other_scale >= 0) begin
+      check(other_mismatches > 0,
+            $sformatf("%s: every extrinsic word is that of scale %0d, which the pass must not use", name,
+                      other_scale));
+      $display("siso_decoder_tb: %s: %0d extrinsic words differ from those of scale %0d", name, other_mismatches,
+               other_scale);
+    end
   endtask
 
   // Read the held decisions of every trellis word
@@ -332,12 +349,10 @@
     $display("siso_decoder_tb: %s: %0d held decision words differ", name, mismatches);
   endtask
 
-  // Run one decoder pass case
-  task automatic run_case(input string name);
+  // Read one case file into the vectors, or into the other scale's vectors
+  task automatic read_case(input string name, input bit other, output logic [63:0] flags);
     string path;
     int    file;
-    int    waited;
-    logic [63:0] flags;
 
     path = {directory, "/siso_", name, ".hex"};
     file = $fopen(path, "r");
@@ -345,20 +360,27 @@
       $fatal(1, "siso_decoder_tb: cannot open %s", path);
     end
     $fclose(file);
-    vectors[CASE_LINES - 1] = 'x;
-    $readmemh(path, vectors);
-    if ($isunknown(vectors[CASE_LINES - 1])) begin
-      $fatal(1, "siso_decoder_tb: %s is short", path);
+    if (other) begin
+      other_vectors[CASE_LINES - 1] = 'x;
+      $readmemh(path, other_vectors);
+      flags = other_vectors[0];
+      if ($isunknown(other_vectors[CASE_LINES - 1])) begin
+        $fatal(1, "siso_decoder_tb: %s is short", path);
+      end
+    end else begin
+      vectors[CASE_LINES - 1] = 'x;
+      $readmemh(path, vectors);
+      flags = vectors[0];
+      if ($isunknown(vectors[CASE_LINES - 1])) begin
+        $fatal(1, "siso_decoder_tb: %s is short", path);
+      end
     end
-    flags = vectors[0];
+  endtask
 
-    load_memories((flags & KEEP_EXTRINSIC) != 0);
-    repeat ($urandom_range(0, 5)) @(negedge clk);
+  // Wait for the end of a started pass and check it
+  task automatic finish_pass(input string name, input int scale, input int other_scale = -1);
+    int waited;
 
-    first_iteration <= (flags & FIRST_ITERATION) != 0;
-    decoder_start <= 1'b1;
-    @(negedge clk);
-    decoder_start <= 1'b0;
     waited = 0;
     @(negedge clk);
     while (!decoder_done && waited < 2 * PASS_CYCLES) begin
@@ -373,21 +395,137 @@
           $sformatf("%s: pass took %0d cycles, expected %0d", name, done_cycle - start_cycle, PASS_CYCLES));
     check(metric_writes == 2 * STEPS, $sformatf("%s: %0d metric writes", name, metric_writes));
     check(extrinsic_writes == EXTRINSIC_WRITES, $sformatf("%s: %0d extrinsic writes", name, extrinsic_writes));
-    $display("siso_decoder_tb: %s: pass of %0d cycles, %0d metric and %0d extrinsic writes",
-             name, done_cycle - start_cycle, metric_writes, extrinsic_writes);
-    check_extrinsic(name);
+    $display("siso_decoder_tb: %s: extrinsic scale %0d, pass of %0d cycles, %0d metric and %0d extrinsic writes",
+             name, scale, done_cycle - start_cycle, metric_writes, extrinsic_writes);
+    check_extrinsic(name, other_scale);
     check_held(name);
   endtask
 
+  // Run one decoder pass case
+  task automatic run_case(input string name);
+    logic [63:0] flags;
+
+    read_case(name, 1'b0, flags);
+    load_memories((flags & KEEP_EXTRINSIC) != 0);
+    repeat ($urandom_range(0, 5)) @(negedge clk);
+
+    // Offer the case's scale to a first iteration, and another one to a later pass, which
+    // must keep the scale that the decoder took in the first
+    first_iteration <= (flags & FIRST_ITERATION) != 0;
+    if ((flags & FIRST_ITERATION) != 0) begin
+      scale_setting <= flags[SCALE_SHIFT +: 2];
+    end else begin
+      scale_setting <= ~flags[SCALE_SHIFT +: 2];
+    end
+    decoder_start <= 1'b1;
+    @(negedge clk);
+    decoder_start <= 1'b0;
+    finish_pass(name, flags[SCALE_SHIFT +: 2]);
+  endtask
+
+  // Check that the two values give other extrinsic words, so that the pass can tell them apart
+  function automatic void check_values_differ(input string name, input int taken, input int other);
+    int differ = 0;
+    for (int word = 0; word < INFO; word++) begin
+      if (vectors[OUTPUT_BASE + word][15:0] != other_vectors[OUTPUT_BASE + word][15:0]) begin
+        differ++;
+      end
+    end
+    check(differ > 0, $sformatf("%s: scales %0d and %0d give the same extrinsic words", name, taken, other));
+    $display("siso_decoder_tb: %s: %0d expected extrinsic words differ between scales %0d and %0d", name, differ,
+             taken, other);
+  endfunction
+
+  // Run a first iteration while scale_setting changes one edge before, on or one edge after
+  // the load edge, and then a later pass of the frame at the other setting. The setting changes
+  // on a rising edge, as the sequencer's register does, so a change on the load edge comes after
+  // the decoder samples it and the frame must keep the old value.
+  task automatic run_edge_case(input string timing, input int old_scale, input int new_scale);
+    string name;
+    string edge_names [string];
+    int    taken;
+    int    other;
+    logic [63:0] flags;
+    logic [63:0] other_flags;
+
+    edge_names = '{"before": "one edge before", "same": "on", "after": "one edge after"};
+    if (!edge_names.exists(timing)) begin
+      $fatal(1, "siso_decoder_tb: scale_edge timing %s is not before, same or after", timing);
+    end
+    taken = (timing == "before") ? new_scale : old_scale;
+    other = (timing == "before") ? old_scale : new_scale;
+    name = $sformatf("scale_edge_%s_%0d_%0d", timing, old_scale, new_scale);
+
+    // Read the first iteration's words at both values
+    read_case($sformatf("scale%0d_random", taken), 1'b0, flags);
+    read_case($sformatf("scale%0d_random", other), 1'b1, other_flags);
+    if (flags[SCALE_SHIFT +: 2] != 2'(taken) || other_flags[SCALE_SHIFT +: 2] != 2'(other)
+        || (flags & FIRST_ITERATION) == 0 || (other_flags & FIRST_ITERATION) == 0) begin
+      $fatal(1, "siso_decoder_tb: %s: the random cases are not first iterations at scales %0d and %0d", name,
+             taken, other);
+    end
+    $display("siso_decoder_tb: %s: setting %0d changes to %0d %s the load edge, so the frame must take %0d",
+             name, old_scale, new_scale, edge_names[timing], taken);
+    check_values_differ(name, taken, other);
+
+    load_memories(1'b0);
+    scale_setting <= 2'(old_scale);
+    repeat ($urandom_range(0, 5)) @(negedge clk);
+
+    // Start the first iteration, changing the setting on the chosen edge
+    @(negedge clk);
+    @(posedge clk);
+    if (timing == "before") begin
+      scale_setting <= 2'(new_scale);
+    end
+    @(negedge clk);
+    first_iteration <= 1'b1;
+    decoder_start <= 1'b1;
+    @(posedge clk);
+    if (timing == "same") begin
+      scale_setting <= 2'(new_scale);
+    end
+    @(negedge clk);
+    decoder_start <= 1'b0;
+    @(posedge clk);
+    if (timing == "after") begin
+      scale_setting <= 2'(new_scale);
+    end
+    finish_pass(name, taken, other);
+
+    // Run a later pass of the frame with the setting at the other value
+    read_case($sformatf("scale%0d_noisy", taken), 1'b0, flags);
+    read_case($sformatf("scale%0d_noisy", other), 1'b1, other_flags);
+    if (flags[SCALE_SHIFT +: 2] != 2'(taken) || other_flags[SCALE_SHIFT +: 2] != 2'(other)
+        || (flags & FIRST_ITERATION) != 0 || (other_flags & FIRST_ITERATION) != 0) begin
+      $fatal(1, "siso_decoder_tb: %s: the noisy cases are not later passes at scales %0d and %0d", name,
+             taken, other);
+    end
+    name = {name, "_later"};
+    check_values_differ(name, taken, other);
+    load_memories(1'b0);
+    repeat ($urandom_range(0, 5)) @(negedge clk);
+    first_iteration <= 1'b0;
+    scale_setting <= 2'(other);
+    decoder_start <= 1'b1;
+    @(negedge clk);
+    decoder_start <= 1'b0;
+    finish_pass(name, taken, other);
+  endtask
+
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
@@ -403,8 +541,19 @@
         continue;
       end
       void'($sscanf(line, "%s", name));
-      $display("siso_decoder_tb: case %s", name);
-      run_case(name);
+      if (name == "scale_edge") begin
+        string timing;
+        int    old_scale;
+        int    new_scale;
+        if ($sscanf(line, "%s %s %d %d", name, timing, old_scale, new_scale) != 4) begin
+          $fatal(1, "siso_decoder_tb: scale_edge needs a timing and two values, not %s", line);
+        end
+        $display("siso_decoder_tb: case scale_edge %s %0d %0d", timing, old_scale, new_scale);
+        run_edge_case(timing, old_scale, new_scale);
+      end else begin
+        $display("siso_decoder_tb: case %s", name);
+        run_case(name);
+      end
       cases++;
     end
     $fclose(list);
