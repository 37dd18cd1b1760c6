// Combiner to LLR writes bench
module demapper_chain_tb;

  parameter int LANES = 2;
  parameter int FINGER_SLOT = 9;

  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int CYCLES = 64 / LANES;
  localparam int SYMBOLS = 96;
  localparam int WRITES = 7 * SYMBOLS;
  localparam int FIRST_SLOT = 8;
  localparam int LEAD = 16;
  localparam int PASS_CYCLES = LEAD + (SYMBOLS + 2) * WINDOW + 400;
  localparam int FIRST_WRITE = (LANES == 1) ? 137 : (LANES == 2) ? 74 : 43;

  logic clk;
  logic reset_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the vectors of one case
  logic [16:0] products [SYMBOLS*64*3];
  logic [11:0] expected_combined [SYMBOLS*64];
  logic [17:0] expected_value [SYMBOLS*64];
  logic [17:0] expected_write [WRITES];

  // Model the front timer with its lead-in, and the finger units
  logic                     front_start;
  logic                     running;
  logic                     stop;
  int                       pass_cycle;
  logic [5:0]               front_slot;
  logic [2:0]               lane_valid;
  logic [2:0]               lane_first;
  logic [3*LANES*17-1:0]    lane_products;
  int                       feed_symbol;
  int                       feed_cycle;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass_cycle <= 0;
    end else if (front_start) begin
      running <= 1'b1;
      pass_cycle <= 0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (running) begin
      pass_cycle <= pass_cycle + 1;
    end
  end

  assign front_slot = 6'(pass_cycle < LEAD ? pass_cycle : (pass_cycle - LEAD) % WINDOW);
  assign feed_symbol = (pass_cycle - LEAD - FINGER_SLOT) / WINDOW - 2;
  assign feed_cycle = (pass_cycle - LEAD - FINGER_SLOT) % WINDOW;

  always_comb begin
    lane_valid = 3'b000;
    lane_first = 3'b000;
    lane_products = '0;
    if (running && pass_cycle >= LEAD + FINGER_SLOT + 2 * WINDOW && feed_symbol < SYMBOLS && feed_cycle < CYCLES) begin
      lane_valid = 3'b111;
      lane_first = (feed_cycle == 0) ? 3'b111 : 3'b000;
      for (int f = 0; f < 3; f++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_products[17*(f*LANES+l) +: 17] = products[3*(64*feed_symbol + LANES*feed_cycle + l) + f];
        end
      end
    end
  end

  // Connect the units under test
  logic                   combined_valid;
  logic                   combined_first;
  logic [LANES*12-1:0]    combined;
  logic                   transform_valid;
  logic                   transform_first;
  logic                   transform_last;
  logic [LANES*6-1:0]     transform_index;
  logic [LANES*18-1:0]    transform_value;
  logic                   llr_demapper_enable;
  logic                   llr_demapper_write;
  logic [7:0]             llr_demapper_address;
  logic [31:0]            llr_demapper_write_data;
  logic [31:0]            llr_demapper_write_mask;
  logic                   front_done;

  combiner #(.LANES(LANES)) u_combiner (
    .clk            (clk),
    .reset_n        (reset_n),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_products  (lane_products),
    .combined_valid (combined_valid),
    .combined_first (combined_first),
    .combined       (combined)
  );

  hadamard_transform #(.LANES(LANES)) u_transform (
    .clk             (clk),
    .reset_n         (reset_n),
    .combined_valid  (combined_valid),
    .combined_first  (combined_first),
    .combined        (combined),
    .transform_valid (transform_valid),
    .transform_first (transform_first),
    .transform_last  (transform_last),
    .transform_index (transform_index),
    .transform_value (transform_value)
  );

  demapper #(.LANES(LANES)) u_demapper (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .front_start             (front_start),
    .front_slot              (front_slot),
    .transform_valid         (transform_valid),
    .transform_first         (transform_first),
    .transform_last          (transform_last),
    .transform_index         (transform_index),
    .transform_value         (transform_value),
    .llr_demapper_enable     (llr_demapper_enable),
    .llr_demapper_write      (llr_demapper_write),
    .llr_demapper_address    (llr_demapper_address),
    .llr_demapper_write_data (llr_demapper_write_data),
    .llr_demapper_write_mask (llr_demapper_write_mask),
    .front_done              (front_done)
  );

  // Check every unit
  int errors;
  int combined_cycles;
  int transform_cycles;
  int write_count;
  int done_count;
  int last_write_cycle;
  int first_feed_cycle [SYMBOLS];
  int longest_latency;
  int shortest_latency;
  int first_write_latency;
  int done_cycle;
  int slot_use [64];

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at pass cycle %0d: %s", pass_cycle, what);
    end
  endtask

  task automatic check_cycle();
    if (lane_valid[0] && lane_first[0]) begin
      first_feed_cycle[feed_symbol] = pass_cycle;
    end

    // Check z
    if (combined_valid) begin
      for (int l = 0; l < LANES; l++) begin
        automatic int chip = LANES * combined_cycles + l;
        if (combined[12*l +: 12] !== expected_combined[chip]) begin
          report($sformatf("z of chip %0d of symbol %0d is %0d, expected %0d", chip % 64, chip / 64,
                           $signed(combined[12*l +: 12]), $signed(expected_combined[chip])));
        end
      end
      if (combined_first !== (combined_cycles % CYCLES == 0)) begin
        report("combined_first out of place");
      end
      combined_cycles++;
    end

    // Check R(m) and its index
    if (transform_valid) begin
      automatic int symbol = transform_cycles / CYCLES;
      for (int l = 0; l < LANES; l++) begin
        automatic int index = LANES * (transform_cycles % CYCLES) + l;
        if (transform_index[6*l +: 6] !== 6'(index)) begin
          report($sformatf("lane %0d carries index %0d, expected %0d", l, transform_index[6*l +: 6], index));
        end
        if (transform_value[18*l +: 18] !== expected_value[64*symbol + index]) begin
          report($sformatf("R(%0d) of symbol %0d is %0d, expected %0d", index, symbol,
                           $signed(transform_value[18*l +: 18]), $signed(expected_value[64*symbol + index])));
        end
      end
      if (transform_first !== (transform_cycles % CYCLES == 0)) begin
        report("transform_first out of place");
      end
      if (transform_last !== (transform_cycles % CYCLES == CYCLES - 1)) begin
        report("transform_last out of place");
      end
      transform_cycles++;
    end

    // Check the write request
    if (!llr_demapper_enable) begin
      if (llr_demapper_write || llr_demapper_address != 0 || llr_demapper_write_data != 0
          || llr_demapper_write_mask != 0) begin
        report("request not zero while idle");
      end
    end else begin
      slot_use[front_slot]++;
      if (int'(front_slot) < FIRST_SLOT) begin
        report($sformatf("write in slot %0d", front_slot));
      end
      if (write_count >= WRITES) begin
        report("write after the last one");
      end else begin
        automatic logic [1:0] field = expected_write[write_count][17:16];
        automatic logic [7:0] word = expected_write[write_count][15:8];
        automatic logic [7:0] llr = expected_write[write_count][7:0];
        automatic int symbol = write_count / 7;
        if (!llr_demapper_write || llr_demapper_address !== word
            || llr_demapper_write_mask !== 32'hff << (8 * field)
            || llr_demapper_write_data !== 32'(llr) << (8 * field)) begin
          report($sformatf("write %0d (symbol %0d bit %0d): word %0d data %h mask %h, expected word %0d field %0d LLR %0d",
                           write_count, symbol, write_count % 7, llr_demapper_address,
                           llr_demapper_write_data, llr_demapper_write_mask, word, field, $signed(llr)));
        end
        if (write_count % 7 == 0 && pass_cycle - first_feed_cycle[symbol] > first_write_latency) begin
          first_write_latency = pass_cycle - first_feed_cycle[symbol];
        end
        if (write_count % 7 == 6) begin
          automatic int latency = pass_cycle - first_feed_cycle[symbol];
          if (latency > longest_latency) begin
            longest_latency = latency;
          end
          if (latency < shortest_latency) begin
            shortest_latency = latency;
          end
        end
      end
      write_count++;
      last_write_cycle = pass_cycle;
    end

    // Check the done pulse
    if (front_done) begin
      done_count++;
      done_cycle = pass_cycle;
      if (write_count != WRITES || last_write_cycle != pass_cycle - 1) begin
        report($sformatf("front_done after %0d writes, %0d cycles after the last", write_count,
                         pass_cycle - last_write_cycle));
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      check_cycle();
    end
  end

  // Run the cases
  task automatic run_case(input string name);
    string directory;
    int start_errors;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/unit/transform";
    end
    $readmemh({directory, "/", name, "_products.hex"}, products);
    $readmemh({directory, "/", name, "_combined.hex"}, expected_combined);
    $readmemh({directory, "/", name, "_transform.hex"}, expected_value);
    $readmemh({directory, "/", name, "_writes.hex"}, expected_write);

    if ($isunknown(products[SYMBOLS*64*3-1]) || $isunknown(expected_combined[SYMBOLS*64-1])
        || $isunknown(expected_value[SYMBOLS*64-1]) || $isunknown(expected_write[WRITES-1])) begin
      report($sformatf("vectors of case %s missing or short in %s", name, directory));
    end

    start_errors = errors;
    last_write_cycle = -10;
    combined_cycles = 0;
    transform_cycles = 0;
    write_count = 0;
    done_count = 0;
    longest_latency = 0;
    shortest_latency = 1 << 30;
    first_write_latency = 0;
    for (int s = 0; s < 64; s++) begin
      slot_use[s] = 0;
    end
    $display("case %s: front pass of %0d symbols at %0d lanes", name, SYMBOLS, LANES);

    @(negedge clk);
    front_start = 1'b1;
    @(negedge clk);
    front_start = 1'b0;

    for (int cycle = 0; cycle < PASS_CYCLES && done_count == 0; cycle++) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;

    if (done_count != 1) begin
      report($sformatf("%0d front_done pulses", done_count));
    end
    if (combined_cycles != SYMBOLS * CYCLES || transform_cycles != SYMBOLS * CYCLES) begin
      report($sformatf("%0d combined and %0d transform cycles", combined_cycles, transform_cycles));
    end

    // Check the latency from the first lane product to the writes
    if (first_write_latency != FIRST_WRITE || shortest_latency != FIRST_WRITE + 6
        || longest_latency != FIRST_WRITE + 6) begin
      report($sformatf("writes %0d and %0d to %0d cycles after the first lane product, expected %0d and %0d",
                       first_write_latency, shortest_latency, longest_latency, FIRST_WRITE, FIRST_WRITE + 6));
    end
    if (done_cycle - first_feed_cycle[SYMBOLS-1] != FIRST_WRITE + 7) begin
      report($sformatf("front_done %0d cycles after the first lane product of the last symbol, expected %0d",
                       done_cycle - first_feed_cycle[SYMBOLS-1], FIRST_WRITE + 7));
    end
    $display("case %s: %0d z, %0d R and %0d writes checked, %0d errors", name, combined_cycles * LANES,
             transform_cycles * LANES, write_count, errors - start_errors);
    $display("case %s: first lane product to first write at most %0d cycles, to seventh write %0d to %0d cycles",
             name, first_write_latency, shortest_latency, longest_latency);
    $display("case %s: front_done %0d cycles after front_start", name, done_cycle + 1);
    begin
      automatic string used = "";
      for (int s = 0; s < WINDOW; s++) begin
        if (slot_use[s] != 0) begin
          used = {used, $sformatf(" %0d", s)};
        end
      end
      $display("case %s: writes in slots%s", name, used);
    end
  endtask

  initial begin
    reset_n = 1'b0;
    front_start = 1'b0;
    stop = 1'b0;
    errors = 0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    run_case("frame");
    repeat (20) @(negedge clk);
    run_case("extreme");
    if (errors != 0) begin
      $error("demapper_chain_tb: %0d errors", errors);
    end else begin
      $display("demapper_chain_tb: PASS");
    end
    $finish;
  end

endmodule
