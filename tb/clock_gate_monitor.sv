// Clock gate monitor

`timescale 1ns/1ps

package clock_gate_monitor_pkg;
  localparam int GATES = 38;

  int unsigned gates_checked = 0;
  int unsigned mismatches = 0;
endpackage

// One gate against the cycles in which it must be open
module clock_gate_check #(
  parameter string GATE = "",
  parameter int    LEVELS = 1
) (
  input logic free_clock,
  input logic clock,
  input logic gated_clock,
  input logic scan_en,
  input logic reset_n,
  input logic open_condition
);

  localparam longint unsigned ERRORS_SHOWN = 10;

  string name;
  longint unsigned free_cycles;
  longint unsigned input_cycles;
  longint unsigned open_cycles;
  longint unsigned mismatches;
  longint unsigned input_seen;
  longint unsigned open_seen;

  logic    sampled;
  logic    sampled_open;
  logic    sampled_scan;
  logic    reset_fell;
  realtime edge_time;

  // Name the gate from its place in the design
  // The checker sits LEVELS below the gate's scope, and the scope itself
  // sits below the testbench and its dut instance.
  function automatic string gate_name(input string path);
    int cut;
    int dots;
    string scope;
    cut = path.len();
    for (int level = 0; level < LEVELS; level++) begin
      cut--;
      while (cut > 0 && path[cut] != ".") cut--;
    end
    scope = path.substr(0, cut - 1);
    dots = 0;
    for (int index = 0; index < scope.len(); index++) begin
      if (scope[index] == ".") begin
        dots++;
        if (dots == 2)
          return {scope.substr(index + 1, scope.len() - 1), ".", GATE};
      end
    end
    return GATE;
  endfunction

  initial begin
    name = gate_name($sformatf("%m"));
    free_cycles = 0;
    input_cycles = 0;
    open_cycles = 0;
    mismatches = 0;
    input_seen = 0;
    open_seen = 0;
    sampled = 1'b0;
    sampled_open = 1'b0;
    sampled_scan = 1'b0;
    reset_fell = 1'b0;
    clock_gate_monitor_pkg::gates_checked++;
  end

  // Count edges of both clocks
  always @(posedge clock)
    input_cycles++;

  always @(posedge gated_clock)
    open_cycles++;

  // Note a reset that falls after the sample
  // The latch is open while the clock is low, so such a reset still opens
  // the gate for the next edge.
  always @(negedge reset_n)
    reset_fell = 1'b1;

  // Sample the condition 1 ns into the low phase
  // The testbench changes resets, test_mode and scan_en at the falling edge.
  always @(negedge free_clock) begin
    #1;
    sampled_open = open_condition | ~reset_n;
    sampled_scan = scan_en;
    sampled = 1'b1;
  end

  // Compare the gated clock 1 ns after each edge
  always @(posedge free_clock) begin
    logic expected;
    logic judged;
    logic input_edge;
    longint unsigned pulses;
    longint unsigned expected_pulses;

    edge_time = $realtime;
    expected = sampled_open | reset_fell;
    judged = sampled & ~sampled_scan;
    reset_fell = 1'b0;
    sampled = 1'b0;
    #1;
    free_cycles++;
    input_edge = input_cycles != input_seen;
    pulses = open_cycles - open_seen;
    expected_pulses = (input_edge && expected) ? 1 : 0;
    input_seen = input_cycles;
    open_seen = open_cycles;
    if (judged && scan_en === 1'b0 && pulses != expected_pulses) begin
      mismatches++;
      clock_gate_monitor_pkg::mismatches++;
      if (mismatches <= ERRORS_SHOWN) begin
        if (expected_pulses == 1)
          $error("clock_gate_monitor: %s closed at the edge at %t, where it must be open", name, edge_time);
        else if (pulses == 1)
          $error("clock_gate_monitor: %s open at the edge at %t, where it must be closed", name, edge_time);
        else
          $error("clock_gate_monitor: %s gave %0d pulses in the cycle that ended at %t", name, pulses, edge_time);
      end
      if (mismatches == ERRORS_SHOWN)
        $display("clock_gate_monitor: %s further mismatches are only counted", name);
    end
  end

  // Report the edges up to the last compared one
  final begin
    real share;
    share = free_cycles == 0 ? 0.0 : 100.0 * real'(open_seen) / real'(free_cycles);
    $display("clock_gate_monitor: %s open %0d of %0d clk cycles (%0.2f%%), %0d input clock cycles, %0d mismatches",
             name, open_seen, free_cycles, share, input_seen, mismatches);
  end

endmodule

// Macro read data gate
// The read register may load only after an edge at which the macro was
// read, which shows at the macro's own read enable pins, and never in test
// mode.
module macro_read_gate_monitor (
  input logic clk,
  input logic reset_n,
  input logic test_mode,
  input logic scan_en,
  input logic port_a_read,
  input logic port_b_read,
  input logic gate_clock,
  input logic gated_clock
);

  logic read_sample;
  logic read_at_edge;

  // Take the read pins in the low phase, carry them over the edge
  always @(negedge clk) begin
    #1;
    read_sample = port_a_read | port_b_read;
  end

  always @(posedge clk)
    read_at_edge = read_sample;

  initial begin
    read_sample = 1'b0;
    read_at_edge = 1'b0;
  end

  clock_gate_check #(.GATE("u_read_clock_gate"), .LEVELS(2)) u_read_check (
    .free_clock     (clk),
    .clock          (gate_clock),
    .gated_clock    (gated_clock),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .open_condition (read_at_edge & ~test_mode)
  );

endmodule

// Channel estimator symbol gate
module estimator_gate_monitor (
  input logic       free_clock,
  input logic       reset_n,
  input logic       scan_en,
  input logic       first_iteration,
  input logic [7:0] front_window,
  input logic [5:0] front_slot,
  input logic       write_correlation,
  input logic       estimate_write,
  input logic [2:0] correlation_valid,
  input logic       gate_clock,
  input logic       gated_clock
);

  localparam int LEAD_WINDOW = -3;
  localparam int LAST_GATHER_WINDOW = 92;
  localparam int FIRST_WEIGHT_WINDOW = -1;
  localparam int LAST_WEIGHT_WINDOW = 94;

  int   window;
  logic gather_window;
  logic weight_window;
  logic gather_slot;
  logic weight_slot;
  logic open_condition;

  // Decode the window's work
  // Decision bits are gathered in later iterations only, and weights are sent in every one.
  assign window = int'($signed(front_window));
  assign gather_window = !first_iteration && window >= LEAD_WINDOW && window <= LAST_GATHER_WINDOW;
  assign weight_window = window >= FIRST_WEIGHT_WINDOW && window <= LAST_WEIGHT_WINDOW;
  assign gather_slot = front_slot >= 6'd3 && front_slot <= 6'd10;
  assign weight_slot = front_slot == 6'd24 || front_slot == 6'd25 || front_slot == 6'd28;

  assign open_condition = write_correlation
                        | estimate_write
                        | (|correlation_valid)
                        | (gather_window & gather_slot)
                        | (weight_window & weight_slot);

  clock_gate_check #(.GATE("u_symbol_clock_gate"), .LEVELS(2)) u_symbol_check (
    .free_clock     (free_clock),
    .clock          (gate_clock),
    .gated_clock    (gated_clock),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .open_condition (open_condition)
  );

endmodule

// Finger unit word and symbol gates
module finger_gate_monitor (
  input logic       free_clock,
  input logic       clk,
  input logic       reset_n,
  input logic       scan_en,
  input logic [2:0] combiner_read_enable,
  input logic [2:0] estimator_read_enable,
  input logic       decided_valid,
  input logic       weight_valid,
  input logic       combiner_live,
  input logic       combiner_first,
  input logic       estimator_request,
  input logic [3:0] estimator_beat,
  input logic       combiner_gate_clock,
  input logic       combiner_gated_clock,
  input logic       estimator_gate_clock,
  input logic       estimator_gated_clock,
  input logic       symbol_gate_clock,
  input logic       symbol_gated_clock
);

  // Follow each read to its data, three cycles of the finger's clock
  // A read leaves the finger as a bank enable, passes the chip bank's request
  // register and the macro, and its word is in the bank's read register in
  // the third cycle.
  logic [2:0] combiner_reads;
  logic [2:0] estimator_reads;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      combiner_reads <= '0;
      estimator_reads <= '0;
    end else begin
      combiner_reads <= {combiner_reads[1:0], |combiner_read_enable};
      estimator_reads <= {estimator_reads[1:0], |estimator_read_enable};
    end
  end

  logic symbol_condition;

  assign symbol_condition = decided_valid
                          | weight_valid
                          | (combiner_live & combiner_first)
                          | (estimator_request & (estimator_beat == 4'd0));

  clock_gate_check #(.GATE("u_combiner_clock_gate"), .LEVELS(2)) u_combiner_check (
    .free_clock     (free_clock),
    .clock          (combiner_gate_clock),
    .gated_clock    (combiner_gated_clock),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .open_condition (combiner_reads[2])
  );

  clock_gate_check #(.GATE("u_estimator_clock_gate"), .LEVELS(2)) u_estimator_check (
    .free_clock     (free_clock),
    .clock          (estimator_gate_clock),
    .gated_clock    (estimator_gated_clock),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .open_condition (estimator_reads[2])
  );

  clock_gate_check #(.GATE("u_symbol_clock_gate"), .LEVELS(2)) u_symbol_check (
    .free_clock     (free_clock),
    .clock          (symbol_gate_clock),
    .gated_clock    (symbol_gated_clock),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .open_condition (symbol_condition)
  );

endmodule

// Gate count and mismatches of the whole run
module clock_gate_summary;

  final begin
    $display("clock_gate_monitor: %0d of %0d gates checked, %0d mismatches",
             clock_gate_monitor_pkg::gates_checked, clock_gate_monitor_pkg::GATES,
             clock_gate_monitor_pkg::mismatches);
    if (clock_gate_monitor_pkg::gates_checked != clock_gate_monitor_pkg::GATES)
      $error("clock_gate_monitor: %0d gates checked, the design has %0d",
             clock_gate_monitor_pkg::gates_checked, clock_gate_monitor_pkg::GATES);
  end

endmodule

// Attach the checkers
// A flat netlist has none of these modules, so nothing is attached there.
bind chip_bank clock_gate_check #(.GATE("u_write_clock_gate")) u_write_clock_gate_check (
  .free_clock     (clk),
  .clock          (u_write_clock_gate.clk),
  .gated_clock    (u_write_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (write_enable)
);

bind sram_512x64 macro_read_gate_monitor u_read_gate_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .port_a_read (u_macro.A_REN),
  .port_b_read (1'b0),
  .gate_clock  (u_read_clock_gate.clk),
  .gated_clock (u_read_clock_gate.gated_clk)
);

bind sram_256x64 macro_read_gate_monitor u_read_gate_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .port_a_read (u_macro.A_REN),
  .port_b_read (1'b0),
  .gate_clock  (u_read_clock_gate.clk),
  .gated_clock (u_read_clock_gate.gated_clk)
);

bind sram_256x32 macro_read_gate_monitor u_read_gate_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .port_a_read (u_macro.A_REN),
  .port_b_read (1'b0),
  .gate_clock  (u_read_clock_gate.clk),
  .gated_clock (u_read_clock_gate.gated_clk)
);

bind sram_2p_256x16 macro_read_gate_monitor u_read_gate_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .port_a_read (u_macro.A_REN),
  .port_b_read (u_macro.B_REN),
  .gate_clock  (u_read_clock_gate.clk),
  .gated_clock (u_read_clock_gate.gated_clk)
);

bind input_unit clock_gate_check #(.GATE("u_write_clock_gate")) u_write_clock_gate_check (
  .free_clock     (clk),
  .clock          (u_write_clock_gate.clk),
  .gated_clock    (u_write_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (write_chip | write_estimate | (|bank_write_enable) | estimate_load_enable)
);

bind output_unit clock_gate_check #(.GATE("u_spare_clock_gate")) u_spare_clock_gate_check (
  .free_clock     (clk),
  .clock          (u_spare_clock_gate.clk),
  .gated_clock    (u_spare_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (word_taken)
);

bind frame_sequencer clock_gate_check #(.GATE("u_status_clock_gate")) u_status_clock_gate_check (
  .free_clock     (clk),
  .clock          (u_status_clock_gate.clk),
  .gated_clock    (u_status_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (access_due | frame_started | start_frame | beat_error | last_word_sent)
);

// The pass gates sit beside the sequencer, which holds their phase flags.
bind frame_sequencer clock_gate_check #(.GATE("u_front_clock_gate"), .LEVELS(2)) u_front_clock_gate_check (
  .free_clock     (clk),
  .clock          (driftwood_demod.u_front_clock_gate.clk),
  .gated_clock    (driftwood_demod.u_front_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (front_phase)
);

bind frame_sequencer clock_gate_check #(.GATE("u_decoder_clock_gate"), .LEVELS(2)) u_decoder_clock_gate_check (
  .free_clock     (clk),
  .clock          (driftwood_demod.u_decoder_clock_gate.clk),
  .gated_clock    (driftwood_demod.u_decoder_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (decoder_phase)
);

bind frame_sequencer clock_gate_check #(.GATE("u_encoder_clock_gate"), .LEVELS(2)) u_encoder_clock_gate_check (
  .free_clock     (clk),
  .clock          (driftwood_demod.u_encoder_clock_gate.clk),
  .gated_clock    (driftwood_demod.u_encoder_clock_gate.gated_clk),
  .scan_en        (scan_en),
  .reset_n        (reset_n),
  .open_condition (encoder_phase)
);

bind frame_sequencer clock_gate_summary u_clock_gate_summary ();

// The estimator and the finger units run on front_clk, so they take the free
// clock from the top.
bind channel_estimator estimator_gate_monitor u_symbol_gate_monitor (
  .free_clock        (driftwood_demod.clk),
  .reset_n           (reset_n),
  .scan_en           (scan_en),
  .first_iteration   (first_iteration),
  .front_window      (front_window),
  .front_slot        (front_slot),
  .write_correlation (write_correlation),
  .estimate_write    (estimate_write),
  .correlation_valid (correlation_valid),
  .gate_clock        (u_symbol_clock_gate.clk),
  .gated_clock       (u_symbol_clock_gate.gated_clk)
);

bind finger_unit finger_gate_monitor u_gate_monitor (
  .free_clock            (driftwood_demod.clk),
  .clk                   (clk),
  .reset_n               (reset_n),
  .scan_en               (scan_en),
  .combiner_read_enable  (combiner_read_enable),
  .estimator_read_enable (estimator_read_enable),
  .decided_valid         (decided_valid),
  .weight_valid          (weight_valid),
  .combiner_live         (combiner_live),
  .combiner_first        (combiner_first),
  .estimator_request     (estimator_request),
  .estimator_beat        (estimator_beat),
  .combiner_gate_clock   (u_combiner_clock_gate.clk),
  .combiner_gated_clock  (u_combiner_clock_gate.gated_clk),
  .estimator_gate_clock  (u_estimator_clock_gate.clk),
  .estimator_gated_clock (u_estimator_clock_gate.gated_clk),
  .symbol_gate_clock     (u_symbol_clock_gate.clk),
  .symbol_gated_clock    (u_symbol_clock_gate.gated_clk)
);
