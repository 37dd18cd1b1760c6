// Front pass unit bench
`timescale 1ns / 1ps
module front_pass_tb;

  parameter int LANES = 2;

  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int FINGERS = 3;
  localparam int SYMBOLS = 96;
  localparam int CHIPS = 64;
  localparam int BEATS = 4704;
  localparam int MOST_FRAMES = 4;
  localparam int WORDS = 226;
  localparam int LANE_ENTRIES = 4096;
  localparam int LAST_DECISION_SLOT = 7;
  localparam int FREE_SLOT = 24;
  localparam int WEIGHT_SLOT = 29;
  localparam int CORRELATION_SLOT = 23;

  logic clk;
  logic reset_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // Vectors
  string beats_path = "tests/cases/unit/front/beats.hex";
  string decisions_path = "tests/cases/unit/front/decisions.hex";
  string first_directory = "tests/cases/unit/front/iteration1";
  string later_directory = "tests/cases/unit/front/iteration2";
  int    lane_vectors = 1;
  int    frame = 0;

  logic [67:0] beat_values [MOST_FRAMES * BEATS];
  logic [2:0]  decision_values [WORDS];
  logic [47:0] first_weights [SYMBOLS];
  logic [47:0] later_weights [SYMBOLS];
  logic [95:0] later_sums [SYMBOLS];
  logic [47:0] later_estimates [SYMBOLS];
  logic [32:0] first_lanes [LANE_ENTRIES];
  logic [32:0] later_lanes [LANE_ENTRIES];

  logic signed [7:0] chip_i [FINGERS][SYMBOLS][CHIPS];
  logic signed [7:0] chip_q [FINGERS][SYMBOLS][CHIPS];

  // Bench-driven ports
  logic        front_start = 1'b0;
  logic        first_iteration = 1'b1;
  logic [8:0]  bank_write_enable = '0;
  logic [8:0]  bank_write_address = '0;
  logic [63:0] bank_write_data = '0;
  logic        estimate_load_enable = 1'b0;
  logic        estimate_load_write = 1'b0;
  logic [7:0]  estimate_load_address = '0;
  logic [63:0] estimate_load_write_data = '0;
  logic        llr_load_enable = 1'b0;
  logic [7:0]  llr_load_address = '0;
  logic [31:0] llr_load_write_data = '0;

  // Estimator
  logic        front_active;
  logic [7:0]  front_window;
  logic [5:0]  front_slot;
  logic        estimate_enable;
  logic        estimate_write;
  logic [7:0]  estimate_address;
  logic [63:0] estimate_write_data;
  logic [63:0] estimate_read_data;
  logic        llr_estimator_enable;
  logic        llr_estimator_write;
  logic [7:0]  llr_estimator_address;
  logic [31:0] llr_estimator_write_data;
  logic [31:0] llr_estimator_write_mask;
  logic [31:0] llr_read_data;
  logic        decided_valid;
  logic [5:0]  decided_index;
  logic        decided_sign;
  logic [2:0]  correlation_valid;
  logic [44:0] correlation_i;
  logic [44:0] correlation_q;
  logic        weight_valid;
  logic [23:0] weight_i;
  logic [23:0] weight_q;

  // Fingers
  logic [2:0]           combiner_read_enable [FINGERS];
  logic [8:0]           combiner_read_address [FINGERS];
  logic [2:0]           estimator_read_enable [FINGERS];
  logic [8:0]           estimator_read_address [FINGERS];
  logic [191:0]         bank_read_data [FINGERS];
  logic [63:0]          read_data [9];
  logic                 lane_valid [FINGERS];
  logic                 lane_first [FINGERS];
  logic [LANES*17-1:0]  lane_products [FINGERS];

  channel_estimator #(.LANES(LANES)) u_estimator (
    .clk                      (clk),
    .scan_en                  (1'b0),
    .reset_n                  (reset_n),
    .front_start              (front_start),
    .first_iteration          (first_iteration),
    .front_active             (front_active),
    .front_window             (front_window),
    .front_slot               (front_slot),
    .estimate_enable          (estimate_enable),
    .estimate_write           (estimate_write),
    .estimate_address         (estimate_address),
    .estimate_write_data      (estimate_write_data),
    .estimate_read_data       (estimate_read_data),
    .llr_estimator_enable     (llr_estimator_enable),
    .llr_estimator_write      (llr_estimator_write),
    .llr_estimator_address    (llr_estimator_address),
    .llr_estimator_write_data (llr_estimator_write_data),
    .llr_estimator_write_mask (llr_estimator_write_mask),
    .llr_read_data            (llr_read_data),
    .decided_valid            (decided_valid),
    .decided_index            (decided_index),
    .decided_sign             (decided_sign),
    .correlation_valid        (correlation_valid),
    .correlation_i            (correlation_i),
    .correlation_q            (correlation_q),
    .weight_valid             (weight_valid),
    .weight_i                 (weight_i),
    .weight_q                 (weight_q)
  );

  for (genvar finger = 0; finger < FINGERS; finger++) begin : g_finger
    finger_unit #(.LANES(LANES)) u_finger (
      .clk                    (clk),
      .scan_en                (1'b0),
      .reset_n                (reset_n),
      .front_active           (front_active),
      .front_window           (front_window),
      .front_slot             (front_slot),
      .first_iteration        (first_iteration),
      .combiner_read_enable   (combiner_read_enable[finger]),
      .combiner_read_address  (combiner_read_address[finger]),
      .estimator_read_enable  (estimator_read_enable[finger]),
      .estimator_read_address (estimator_read_address[finger]),
      .bank_read_data         (bank_read_data[finger]),
      .decided_valid          (decided_valid),
      .decided_index          (decided_index),
      .decided_sign           (decided_sign),
      .correlation_valid      (correlation_valid[finger]),
      .correlation_i          (correlation_i[15 * finger +: 15]),
      .correlation_q          (correlation_q[15 * finger +: 15]),
      .weight_valid           (weight_valid),
      .weight_i               (weight_i[8 * finger +: 8]),
      .weight_q               (weight_q[8 * finger +: 8]),
      .lane_valid             (lane_valid[finger]),
      .lane_first             (lane_first[finger]),
      .lane_products          (lane_products[finger])
    );

    assign bank_read_data[finger] = {read_data[3 * finger + 2], read_data[3 * finger + 1],
                                     read_data[3 * finger]};

    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      chip_bank u_bank (
        .clk                    (clk),
        .scan_en                (1'b0),
        .reset_n                (reset_n),
        .test_mode              (1'b0),
        .write_enable           (bank_write_enable[3 * finger + bank]),
        .write_address          (bank_write_address),
        .write_data             (bank_write_data),
        .combiner_read_enable   (combiner_read_enable[finger][bank]),
        .combiner_read_address  (combiner_read_address[finger]),
        .estimator_read_enable  (estimator_read_enable[finger][bank]),
        .estimator_read_address (estimator_read_address[finger]),
        .read_data              (read_data[3 * finger + bank])
      );
    end
  end

  // Merge the users of each memory by OR
  sram_256x64 u_estimates (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .enable     (estimate_enable | estimate_load_enable),
    .write      (estimate_write | estimate_load_write),
    .address    (estimate_address | estimate_load_address),
    .write_data (estimate_write_data | estimate_load_write_data),
    .read_data  (estimate_read_data)
  );

  sram_256x32 u_llr (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .enable     (llr_estimator_enable | llr_load_enable),
    .write      (llr_estimator_write | llr_load_enable),
    .address    (llr_estimator_address | llr_load_address),
    .write_data (llr_estimator_write_data | llr_load_write_data),
    .write_mask (llr_estimator_write_mask | {32{llr_load_enable}}),
    .read_data  (llr_read_data)
  );

  // Count checks and failures
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit good, input string message);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 20) begin
        $error("front_pass_tb: %s", message);
      end
    end
  endfunction

  // Check one access a cycle on every macro
  always begin
    @(posedge clk);
    if (reset_n) begin
      for (int finger = 0; finger < FINGERS; finger++) begin
        for (int bank = 0; bank < 3; bank++) begin
          int requests;
          requests = int'(bank_write_enable[3 * finger + bank])
                   + int'(combiner_read_enable[finger][bank])
                   + int'(estimator_read_enable[finger][bank]);
          if (requests > 1) begin
            check(0, $sformatf("finger %0d bank %0d has %0d requests in window %0d slot %0d",
                               finger, bank, requests, $signed(front_window), front_slot));
          end
        end
        if (combiner_read_enable[finger] == 3'b000 && combiner_read_address[finger] != 9'd0) begin
          check(0, $sformatf("finger %0d combiner address not idle", finger));
        end
        if (estimator_read_enable[finger] == 3'b000 && estimator_read_address[finger] != 9'd0) begin
          check(0, $sformatf("finger %0d estimator address not idle", finger));
        end
        if ($countones(combiner_read_enable[finger]) > 1 || $countones(estimator_read_enable[finger]) > 1) begin
          check(0, $sformatf("finger %0d reader enables more than one bank", finger));
        end
      end
      if (estimate_enable && estimate_load_enable) begin
        check(0, "estimates memory has two requests in a cycle");
      end
      if (llr_estimator_enable && llr_load_enable) begin
        check(0, "LLR memory has two requests in a cycle");
      end
      if (!estimate_enable && (estimate_write || estimate_address != 8'd0 || estimate_write_data != 64'd0)) begin
        check(0, "estimates bundle not idle");
      end
      if (!llr_estimator_enable && llr_estimator_address != 8'd0) begin
        check(0, "LLR bundle not idle");
      end
      if (llr_estimator_write || llr_estimator_write_data != 32'd0 || llr_estimator_write_mask != 32'd0) begin
        check(0, "estimator writes the LLR memory");
      end
      if (llr_estimator_enable && front_slot > 6'(LAST_DECISION_SLOT)) begin
        check(0, $sformatf("decision read in slot %0d", front_slot));
      end
      if (estimate_enable && front_slot == 6'(FREE_SLOT)) begin
        check(0, $sformatf("estimates memory used in the free slot in window %0d", $signed(front_window)));
      end
    end
  end

  // Record the outputs of a pass
  int weight_count;
  int correlation_count [FINGERS];
  int decided_count;
  int lane_symbol [FINGERS];
  int lane_chip [FINGERS];
  int lane_cycles [FINGERS];
  logic [16:0] lane_seen [FINGERS][SYMBOLS][CHIPS];
  int start_cycle;
  int cycle;
  int last_lane_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always begin
    @(posedge clk);
    if (!reset_n) begin
      weight_count = 0;
    end else if (front_start) begin
      weight_count = 0;
      decided_count = 0;
      for (int finger = 0; finger < FINGERS; finger++) begin
        correlation_count[finger] = 0;
        lane_symbol[finger] = -1;
        lane_chip[finger] = 0;
        lane_cycles[finger] = 0;
      end
      start_cycle = cycle;
    end

    // Check each weight as it is sent
    if (weight_valid) begin
      logic [47:0] word;
      logic [47:0] expected;
      for (int finger = 0; finger < FINGERS; finger++) begin
        word[16 * finger +: 16] = {weight_q[8 * finger +: 8], weight_i[8 * finger +: 8]};
      end
      expected = first_iteration ? first_weights[weight_count] : later_weights[weight_count];
      check(word === expected, $sformatf("weight of symbol %0d is %012h, expected %012h",
                                        weight_count, word, expected));
      check(int'($signed(front_window)) == weight_count - 1 && front_slot == 6'(WEIGHT_SLOT),
            $sformatf("weight of symbol %0d sent in window %0d slot %0d",
                      weight_count, $signed(front_window), front_slot));
      weight_count++;
    end

    // Check each correlation
    for (int finger = 0; finger < FINGERS; finger++) begin
      if (correlation_valid[finger]) begin
        logic [15:0] expected_i;
        logic [15:0] expected_q;
        int symbol;
        symbol = correlation_count[finger];
        expected_i = later_sums[symbol][32 * finger +: 16];
        expected_q = later_sums[symbol][32 * finger + 16 +: 16];
        check(!first_iteration, $sformatf("finger %0d correlates in the first iteration", finger));
        check(16'($signed(correlation_i[15 * finger +: 15])) === expected_i
              && 16'($signed(correlation_q[15 * finger +: 15])) === expected_q,
              $sformatf("finger %0d symbol %0d correlation %0d %0d, expected %0d %0d", finger, symbol,
                        $signed(correlation_i[15 * finger +: 15]), $signed(correlation_q[15 * finger +: 15]),
                        $signed(expected_i), $signed(expected_q)));
        check(int'($signed(front_window)) == symbol - 2 && front_slot == 6'(CORRELATION_SLOT),
              $sformatf("correlation of symbol %0d in window %0d slot %0d",
                        symbol, $signed(front_window), front_slot));
        correlation_count[finger]++;
      end
    end

    if (decided_valid) begin
      decided_count++;
    end

    // Record the lane products
    for (int finger = 0; finger < FINGERS && reset_n; finger++) begin
      check(lane_valid[finger] === lane_valid[0] && lane_first[finger] === lane_first[0],
            $sformatf("finger %0d lanes out of step", finger));
      if (lane_valid[finger]) begin
        if (lane_first[finger]) begin
          check(lane_symbol[finger] < 0 || lane_chip[finger] == CHIPS,
                $sformatf("finger %0d symbol %0d ended after %0d chips", finger, lane_symbol[finger],
                          lane_chip[finger]));
          lane_symbol[finger]++;
          lane_chip[finger] = 0;
        end
        if (lane_symbol[finger] >= 0 && lane_symbol[finger] < SYMBOLS && lane_chip[finger] < CHIPS) begin
          for (int lane = 0; lane < LANES; lane++) begin
            lane_seen[finger][lane_symbol[finger]][lane_chip[finger] + lane] = lane_products[finger][17 * lane +: 17];
          end
        end
        lane_chip[finger] += LANES;
        lane_cycles[finger]++;
        last_lane_cycle = cycle;
      end
    end
  end

  // Load a frame as the input unit would
  task automatic load_frame();
    int symbol;
    int fill [FINGERS];
    symbol = -1;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [1:0]  kind;
      logic [63:0] data;
      kind = beat_values[frame * BEATS + beat][65:64];
      data = beat_values[frame * BEATS + beat][63:0];
      @(negedge clk);
      bank_write_enable = '0;
      bank_write_address = '0;
      bank_write_data = '0;
      estimate_load_enable = 1'b0;
      estimate_load_write = 1'b0;
      estimate_load_address = '0;
      estimate_load_write_data = '0;
      if (kind == 2'd0) begin
        symbol++;
        for (int finger = 0; finger < FINGERS; finger++) begin
          fill[finger] = 0;
        end
        estimate_load_enable = 1'b1;
        estimate_load_write = 1'b1;
        estimate_load_address = 8'(symbol);
        estimate_load_write_data = data;
      end else begin
        int finger;
        finger = int'(kind) - 1;
        bank_write_enable = 9'(1 << (3 * finger + symbol % 3));
        bank_write_address = 9'(16 * (symbol / 3) + fill[finger]);
        bank_write_data = data;
        for (int chip = 0; chip < 4; chip++) begin
          chip_i[finger][symbol][4 * fill[finger] + chip] = data[16 * chip +: 8];
          chip_q[finger][symbol][4 * fill[finger] + chip] = data[16 * chip + 8 +: 8];
        end
        fill[finger]++;
      end
    end
    @(negedge clk);
    bank_write_enable = '0;
    bank_write_address = '0;
    bank_write_data = '0;
    estimate_load_enable = 1'b0;
    estimate_load_write = 1'b0;
    estimate_load_address = '0;
    estimate_load_write_data = '0;
  endtask

  // Load the decision bits under LLR fields that the estimator must ignore
  task automatic load_decisions();
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      llr_load_enable = 1'b1;
      llr_load_address = 8'(word);
      llr_load_write_data = {5'd0, decision_values[word], 24'($urandom)};
    end
    @(negedge clk);
    llr_load_enable = 1'b0;
    llr_load_address = '0;
    llr_load_write_data = '0;
  endtask

  // Read the stored estimates back through the load port
  task automatic check_stored_estimates();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      @(negedge clk);
      estimate_load_enable = 1'b1;
      estimate_load_address = 8'(128 + symbol);
      @(negedge clk);
      estimate_load_enable = 1'b0;
      estimate_load_address = '0;
      @(negedge clk);
      @(negedge clk);
      check(estimate_read_data[47:0] === later_estimates[symbol],
            $sformatf("stored estimate of symbol %0d is %012h, expected %012h",
                      symbol, estimate_read_data[47:0], later_estimates[symbol]));
    end
  endtask

  // Compare every lane product with the chips times the weights
  function automatic void check_lanes(input bit first);
    int mismatches;
    mismatches = 0;
    for (int finger = 0; finger < FINGERS; finger++) begin
      check(lane_symbol[finger] == SYMBOLS - 1 && lane_chip[finger] == CHIPS,
            $sformatf("finger %0d gave %0d symbols", finger, lane_symbol[finger] + 1));
      check(lane_cycles[finger] == SYMBOLS * CHIPS / LANES,
            $sformatf("finger %0d gave %0d lane cycles", finger, lane_cycles[finger]));
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        logic signed [7:0] weight_i_value;
        logic signed [7:0] weight_q_value;
        logic [47:0] word;
        word = first ? first_weights[symbol] : later_weights[symbol];
        weight_i_value = word[16 * finger +: 8];
        weight_q_value = word[16 * finger + 8 +: 8];
        for (int chip = 0; chip < CHIPS; chip++) begin
          logic [16:0] expected;
          expected = 17'(int'(weight_i_value) * int'(chip_i[finger][symbol][chip])
                         + int'(weight_q_value) * int'(chip_q[finger][symbol][chip]));
          if (lane_seen[finger][symbol][chip] !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              check(0, $sformatf("finger %0d symbol %0d chip %0d product %05h, expected %05h",
                                 finger, symbol, chip, lane_seen[finger][symbol][chip], expected));
            end
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%0d lane products differ", mismatches));
  endfunction

  // Compare the listed lane products
  function automatic void check_lane_vectors(input bit first);
    int listed;
    listed = 0;
    for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
      logic [32:0] value;
      value = first ? first_lanes[entry] : later_lanes[entry];
      if (value[32] === 1'b1) begin
        int symbol;
        int finger;
        int chip;
        symbol = int'(value[31:25]);
        finger = int'(value[24:23]);
        chip = int'(value[22:17]);
        check(lane_seen[finger][symbol][chip] === value[16:0],
              $sformatf("finger %0d symbol %0d chip %0d product %05h, vector %05h",
                        finger, symbol, chip, lane_seen[finger][symbol][chip], value[16:0]));
        listed++;
      end
    end
    check(listed > 0, "no lane vectors listed");
    $display("front_pass_tb:   %0d listed lane products compared", listed);
  endfunction

  // Run one front pass and check what it sent
  task automatic run_pass(input bit first, input bit at_once);
    int length;
    $display("front_pass_tb: front pass, %s", first ? "first iteration" : "later iteration");
    if (!at_once) begin
      @(negedge clk);
    end
    first_iteration = first;
    front_start = 1'b1;
    @(negedge clk);
    front_start = 1'b0;
    wait (front_active);
    wait (!front_active);
    length = cycle - start_cycle;
    repeat (WINDOW) @(negedge clk);
    check(weight_count == SYMBOLS, $sformatf("%0d weights sent", weight_count));
    for (int finger = 0; finger < FINGERS; finger++) begin
      check(correlation_count[finger] == (first ? 0 : SYMBOLS),
            $sformatf("finger %0d sent %0d correlations", finger, correlation_count[finger]));
    end
    check(decided_count == (first ? 0 : SYMBOLS), $sformatf("%0d decided symbols sent", decided_count));
    check_lanes(first);
    if (lane_vectors != 0) begin
      check_lane_vectors(first);
    end
    $display("front_pass_tb:   front timer ran %0d cycles, last lane product %0d cycles after the start",
             length, last_lane_cycle - start_cycle);
    $display("front_pass_tb:   %0d checks so far, %0d failed", checks, failures);
  endtask

  // Check that reset leaves every request and pulse low and known
  task automatic check_idle();
    check({front_active, front_window, front_slot, estimate_enable, estimate_write, estimate_address,
           llr_estimator_enable, llr_estimator_address, decided_valid, correlation_valid, weight_valid}
          === {1'b0, 8'sd96, 6'd0, 1'b0, 1'b0, 8'd0, 1'b0, 8'd0, 1'b0, 3'd0, 1'b0},
          "estimator outputs not idle in reset");
    for (int finger = 0; finger < FINGERS; finger++) begin
      check({combiner_read_enable[finger], combiner_read_address[finger], estimator_read_enable[finger],
             estimator_read_address[finger], lane_valid[finger], lane_first[finger]} === '0,
            $sformatf("finger %0d outputs not idle in reset", finger));
    end
  endtask

  // Fail on a vector file that can't be opened
  task automatic read_vectors(input string path, input string name);
    int file;
    file = $fopen(path, "r");
    check(file != 0, $sformatf("%s vectors %s can't be opened", name, path));
    if (file != 0) begin
      $fclose(file);
    end
  endtask

  initial begin
    void'($value$plusargs("beats=%s", beats_path));
    void'($value$plusargs("decisions=%s", decisions_path));
    void'($value$plusargs("first=%s", first_directory));
    void'($value$plusargs("later=%s", later_directory));
    void'($value$plusargs("lane_vectors=%d", lane_vectors));
    void'($value$plusargs("frame=%d", frame));

    $display("front_pass_tb: LANES %0d, window %0d cycles", LANES, WINDOW);
    $display("front_pass_tb: reading frame %0d of %s", frame, beats_path);
    read_vectors(beats_path, "beats");
    $readmemh(beats_path, beat_values);
    read_vectors(decisions_path, "decisions");
    $readmemh(decisions_path, decision_values);
    read_vectors({first_directory, "/weights.hex"}, "first weights");
    $readmemh({first_directory, "/weights.hex"}, first_weights);
    read_vectors({later_directory, "/weights.hex"}, "later weights");
    $readmemh({later_directory, "/weights.hex"}, later_weights);
    read_vectors({later_directory, "/sums.hex"}, "sums");
    $readmemh({later_directory, "/sums.hex"}, later_sums);
    read_vectors({later_directory, "/correlations.hex"}, "stored estimates");
    $readmemh({later_directory, "/correlations.hex"}, later_estimates);
    if (lane_vectors != 0) begin
      read_vectors({first_directory, "/lanes.hex"}, "first lanes");
      $readmemh({first_directory, "/lanes.hex"}, first_lanes);
      read_vectors({later_directory, "/lanes.hex"}, "later lanes");
      $readmemh({later_directory, "/lanes.hex"}, later_lanes);
    end
    check(frame >= 0 && frame < MOST_FRAMES && beat_values[frame * BEATS][66] === 1'b1
          && beat_values[frame * BEATS + BEATS - 1][65:64] === 2'd3,
          $sformatf("frame %0d not found in %s", frame, beats_path));

    repeat (4) @(negedge clk);
    check_idle();
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("front_pass_tb: loading the chip banks, estimates and decision bits");
    load_frame();
    load_decisions();

    run_pass(1'b1, 1'b0);
    run_pass(1'b0, 1'b0);
    check_stored_estimates();
    $display("front_pass_tb:   stored estimates read back");
    run_pass(1'b1, 1'b0);
    run_pass(1'b0, 1'b0);

    // Reset in mid-pass and start again in the first cycle after it
    $display("front_pass_tb: reset in window 40 of a later pass");
    @(negedge clk);
    first_iteration = 1'b0;
    front_start = 1'b1;
    @(negedge clk);
    front_start = 1'b0;
    wait ($signed(front_window) == 8'sd40);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    check_idle();
    reset_n = 1'b1;
    run_pass(1'b0, 1'b1);

    $display("front_pass_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "front_pass_tb: FAILED");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "front_pass_tb: timed out");
  end

endmodule
