--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=registers",
       "+test=protocol",
       "+test=test_mode",
-      "+test=case +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
+      "+test=scale +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
     ],
     "timescale": "1ns/1ps"
   },
--- a/design_144.json
+++ b/design_144.json
@@ -71,7 +71,7 @@
       "+test=registers",
       "+test=protocol",
       "+test=test_mode",
-      "+test=case +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
+      "+test=scale +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/driftwood_demod_tb.sv
+++ b/tb/driftwood_demod_tb.sv
@@ -24,6 +24,9 @@
   localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h13;
   localparam logic [7:0] ADDRESS_LAST_LATENCY = 8'h14;
   localparam logic [31:0] ID_VALUE = 32'h4457_0100;
+  localparam int SCALE_VALUES = 4;
+  // clk edges from a frame's last beat to its first decoder pass, which takes the scale
+  localparam longint SCALE_TAKEN_CYCLES = 3216;
 
   localparam int EAST_READY = 0;
   localparam int EAST_RANDOM = 1;
@@ -751,6 +754,173 @@
     end
   endtask
 
+  // Extrinsic scale
+  logic [3:0] scale_memory [CASE_FRAMES];
+
+  function automatic logic [31:0] control_word(input logic [1:0] scale, input logic enable);
+    return {29'd0, scale, enable};
+  endfunction
+
+  // Load a scale case: its beats, the words at each frame's scale and the scale of each frame
+  task automatic load_scale_case(input string name, input int frames_needed);
+    string scale_file;
+
+    load_case(name, frames_needed, "expected_scale.hex");
+    scale_file = {"tests/cases/", name, "/scale.hex"};
+    foreach (scale_memory[i])
+      scale_memory[i] = 4'hf;
+    $readmemh(scale_file, scale_memory);
+    for (int frame = 0; frame < case_frames; frame++) begin
+      if ($isunknown(scale_memory[frame]) || int'(scale_memory[frame]) >= SCALE_VALUES)
+        fail($sformatf("%s gives no scale value for frame %0d", scale_file, frame));
+    end
+  endtask
+
+  task automatic write_scale(input logic [1:0] scale);
+    register_write(ADDRESS_CONTROL, control_word(scale, 1'b1));
+    note($sformatf("CONTROL.extrinsic_scale written %0d", scale));
+  endtask
+
+  // Read every other register after a CONTROL write, idle since reset
+  // A layout that shares logic between the new flops and a read path shows here.
+  task automatic expect_other_registers(input int value);
+    register_expect(ADDRESS_ID, ID_VALUE, $sformatf("ID with the scale at %0d", value));
+    register_expect(ADDRESS_SCRATCH, 32'd0, $sformatf("SCRATCH with the scale at %0d", value));
+    register_expect(ADDRESS_STATUS, 32'd0, $sformatf("STATUS with the scale at %0d", value));
+    register_expect(ADDRESS_FRAME_COUNT, 32'd0, $sformatf("FRAME_COUNT with the scale at %0d", value));
+    register_expect(ADDRESS_ERROR_COUNT, 32'd0, $sformatf("ERROR_COUNT with the scale at %0d", value));
+    register_expect(ADDRESS_LAST_LATENCY, 32'd0, $sformatf("LAST_LATENCY with the scale at %0d", value));
+  endtask
+
+  // CONTROL after reset, read back, bits above the field and unassigned addresses
+  task automatic check_scale_field();
+    logic [7:0] unassigned [5];
+
+    register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL after reset");
+    for (int value = 0; value < SCALE_VALUES; value++) begin
+      register_write(ADDRESS_CONTROL, control_word(2'(value), 1'b0));
+      register_expect(ADDRESS_CONTROL, control_word(2'(value), 1'b0), "CONTROL");
+      register_write(ADDRESS_CONTROL, {29'h1fff_ffff, 2'(value), 1'b1});
+      register_expect(ADDRESS_CONTROL, control_word(2'(value), 1'b1), "CONTROL after setting the bits above");
+      expect_other_registers(value);
+    end
+    note("CONTROL.extrinsic_scale read back for every value, bits 31 to 3 read 0, other registers unchanged");
+
+    // Write every unassigned neighbour of CONTROL and an unassigned core address
+    register_write(ADDRESS_CONTROL, control_word(2'd2, 1'b1));
+    unassigned = '{8'h18, 8'h30, 8'h50, 8'h90, 8'h15};
+    foreach (unassigned[index]) begin
+      register_write(unassigned[index], 32'hffff_ffff);
+      register_expect(unassigned[index], 32'd0, "unassigned address after a write");
+      register_expect(ADDRESS_CONTROL, control_word(2'd2, 1'b1), "CONTROL after an unassigned write");
+    end
+    register_write(ADDRESS_CONTROL, 32'hffff_fff9);
+    register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL after writing 0 to the field");
+    note("unassigned addresses read 0 and leave CONTROL alone");
+  endtask
+
+  // Decode every frame of a scale case alone, at the value written before it
+  task automatic play_scale_frames(input string name);
+    int done_before;
+
+    load_scale_case(name, 1);
+    for (int frame = 0; frame < case_frames; frame++) begin
+      write_scale(scale_memory[frame][1:0]);
+      register_expect(ADDRESS_CONTROL, control_word(scale_memory[frame][1:0], 1'b1), "CONTROL");
+      done_before = frames_done;
+      send_frames(frame, 1);
+      wait_frames_done(done_before + 1, FRAME_TIMEOUT);
+    end
+    note($sformatf("case %s played, one scale value a frame", name));
+  endtask
+
+  // Write frame 0's value after it starts decoding and before its first decoder pass, frame
+  // 1's value while frame 0 decodes, and frame 2's value while frame 2 waits loaded behind
+  // frame 1
+  task automatic play_scale_writes(input string name);
+    int done_before;
+    int taken_before;
+    longint taken_cycle;
+
+    load_scale_case(name, 3);
+    done_before = frames_done;
+    taken_before = frames_taken;
+    latency_limited = 1'b0;
+    write_scale(scale_memory[1][1:0]);
+    fork
+      send_frames(0, 3);
+    join_none
+
+    // Frame 0 takes the value written during its first front pass
+    wait_frames_taken(taken_before + 1, 20000);
+    taken_cycle = cycle;
+    wait_cycles(100);
+    write_scale(scale_memory[0][1:0]);
+    if (cycle - taken_cycle > SCALE_TAKEN_CYCLES - 200)
+      fail($sformatf("the write took until %0d cycles after frame 0 was taken", cycle - taken_cycle));
+    note("scale written during frame 0's first front pass");
+
+    // Frame 0 keeps its value and frame 1 takes the new one
+    wait_cycles(8000);
+    write_scale(scale_memory[1][1:0]);
+    if (frames_taken != taken_before + 1 || frames_done != done_before)
+      fail("the write did not land while frame 0 decoded");
+    note("scale written while frame 0 decodes");
+
+    // Hold frame 1's words, so that frame 2 is loaded and waits for them
+    wait_frames_done(done_before + 1, FRAME_TIMEOUT);
+    east_mode = EAST_STALLED;
+    wait_frames_taken(taken_before + 3, 2 * FRAME_TIMEOUT);
+    wait_east_valid();
+    write_scale(scale_memory[2][1:0]);
+    if (frames_done != done_before + 1)
+      fail("the write did not land while frame 2 waited for frame 1's words");
+    note("scale written while frame 2 waits loaded");
+    east_mode = EAST_READY;
+    wait_frames_done(done_before + 3, 2 * FRAME_TIMEOUT);
+    latency_limited = 1'b1;
+    note($sformatf("case %s played, scale written in mid-frame", name));
+  endtask
+
+  // The field, each value on whole frames and writes in mid-frame, then the cases named by
+  // +case at scale 0 against +expected, after the field has been written back to 0
+  task automatic run_scale();
+    string names;
+    string expected_file;
+    int start;
+
+    watchdog_limit = 1500000;
+    reset_both();
+    check_scale_field();
+    play_scale_frames("scale_values");
+    play_scale_frames("scale_clean");
+    play_scale_frames("scale_limits");
+    play_scale_writes("scale_write");
+
+    if (!$value$plusargs("case=%s", names))
+      fail("+test=scale needs +case=NAME");
+    if (!$value$plusargs("expected=%s", expected_file))
+      expected_file = "expected.hex";
+    write_scale(2'd3);
+    write_scale(2'd0);
+    start = 0;
+    for (int index = 0; index <= names.len(); index++) begin
+      if (index == names.len() || names[index] == ",") begin
+        int done_before;
+        if (index == start)
+          fail($sformatf("empty case name in +case=%s", names));
+        load_case(names.substr(start, index - 1), 1, expected_file);
+        done_before = frames_done;
+        fork
+          send_frames(0, case_frames);
+        join_none
+        wait_frames_done(done_before + case_frames, FRAME_TIMEOUT * longint'(case_frames));
+        note($sformatf("case %s played at scale 0", case_name));
+        start = index + 1;
+      end
+    end
+  endtask
+
   task automatic run_core_reset();
     logic [31:0] value;
 
@@ -958,7 +1128,8 @@
     note("STATUS.west_error cleared");
 
     // Hold off a frame with CONTROL.enable at 0
-    register_write(ADDRESS_CONTROL, 32'hffff_fffe);
+    // Bits 2:1 stay 0, so that the frames decode at the released scale.
+    register_write(ADDRESS_CONTROL, 32'hffff_fff8);
     register_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");
     beats_before = beats_taken;
     fork
@@ -971,7 +1142,7 @@
     end
     if (beats_taken != beats_before)
       fail("a beat was taken with CONTROL.enable at 0");
-    register_write(ADDRESS_CONTROL, 32'hffff_ffff);
+    register_write(ADDRESS_CONTROL, 32'hffff_fff9);
     register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL");
     note("frame held off until CONTROL.enable was set");
 
@@ -1326,6 +1497,7 @@
       "backpressure": run_backpressure();
       "east_stall":   run_east_stall();
       "case":         run_case_player();
+      "scale":        run_scale();
       "core_reset":   run_core_reset();
       "port_reset":   run_port_reset();
       "registers":    run_registers();
