// Hadamard transform bench
module hadamard_transform_tb;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int CYCLES = 64 / LANES;
  localparam int SYMBOLS = 96;
  localparam int LATENCY = (LANES == 1) ? 69 : (LANES == 2) ? 37 : 21;

  logic clk;
  logic reset_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the vectors of one case
  logic [11:0] combined_vector [SYMBOLS*64];
  logic [17:0] expected_value [SYMBOLS*64];

  logic                  combined_valid;
  logic                  combined_first;
  logic [LANES*12-1:0]   combined;
  logic                  transform_valid;
  logic                  transform_first;
  logic                  transform_last;
  logic [LANES*6-1:0]    transform_index;
  logic [LANES*18-1:0]   transform_value;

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

  // Check the outputs
  int errors;
  int cycle;
  int output_cycles;
  int input_first_cycle [SYMBOLS];
  int latency;
  int run_start;
  int input_symbols;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_cycle();
    if (combined_valid && combined_first && input_symbols < SYMBOLS) begin
      input_first_cycle[input_symbols] = cycle;
      input_symbols++;
    end

    if (!transform_valid) begin
      if (output_cycles % CYCLES != 0) begin
        report($sformatf("symbol %0d broken off after %0d cycles", output_cycles / CYCLES, output_cycles % CYCLES));
      end
      return;
    end

    if (output_cycles % CYCLES == 0) begin
      automatic int symbol = output_cycles / CYCLES;
      if (symbol < SYMBOLS) begin
        if (latency < 0) begin
          latency = cycle - input_first_cycle[symbol];
          if (latency != LATENCY) begin
            report($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
          end
        end else if (cycle - input_first_cycle[symbol] != latency) begin
          report($sformatf("symbol %0d took %0d cycles, the first %0d", symbol,
                           cycle - input_first_cycle[symbol], latency));
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      automatic int symbol = output_cycles / CYCLES;
      automatic int index = LANES * (output_cycles % CYCLES) + l;
      if (symbol >= SYMBOLS) begin
        report("output after the last symbol");
      end else begin
        if (transform_index[6*l +: 6] !== 6'(index)) begin
          report($sformatf("lane %0d carries index %0d, expected %0d", l, transform_index[6*l +: 6], index));
        end
        if (transform_value[18*l +: 18] !== expected_value[64*symbol + index]) begin
          report($sformatf("R(%0d) of symbol %0d is %0d, expected %0d", index, symbol,
                           $signed(transform_value[18*l +: 18]), $signed(expected_value[64*symbol + index])));
        end
      end
    end
    if (transform_first !== (output_cycles % CYCLES == 0)) begin
      report("transform_first out of place");
    end
    if (transform_last !== (output_cycles % CYCLES == CYCLES - 1)) begin
      report("transform_last out of place");
    end
    output_cycles++;
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(negedge clk);
      check_cycle();
      cycle++;
    end
  end

  // Drive the inputs just after the clock edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Feed one case with the given gaps between symbols
  task automatic run_case(input string name, input string spacing, input int longest_gap);
    string directory;
    int start_errors;
    int unsigned state;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/unit/transform";
    end
    $readmemh({directory, "/", name, "_combined.hex"}, combined_vector);
    $readmemh({directory, "/", name, "_transform.hex"}, expected_value);
    if ($isunknown(combined_vector[SYMBOLS*64-1]) || $isunknown(expected_value[SYMBOLS*64-1])) begin
      report($sformatf("vectors of case %s missing or short in %s", name, directory));
    end

    start_errors = errors;
    output_cycles = 0;
    input_symbols = 0;
    latency = -1;
    state = SEED;
    run_start = cycle;
    $display("case %s: %0d symbols at %0d lanes, %s", name, SYMBOLS, LANES, spacing);

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      state = state * 1103515245 + 12345;
      repeat ((state >> 16) % (longest_gap + 1)) next_cycle();
      for (int i = 0; i < CYCLES; i++) begin
        combined_valid = 1'b1;
        combined_first = (i == 0);
        for (int l = 0; l < LANES; l++) begin
          combined[12*l +: 12] = combined_vector[64*symbol + LANES*i + l];
        end
        next_cycle();
      end
      combined_valid = 1'b0;
      combined_first = 1'b0;
      combined = 'x;
    end

    repeat (4 * CYCLES + 20) next_cycle();
    if (output_cycles != SYMBOLS * CYCLES) begin
      report($sformatf("%0d output cycles, expected %0d", output_cycles, SYMBOLS * CYCLES));
    end
    $display("case %s: %0d R checked in %0d cycles, latency %0d cycles from first input to first output, %0d errors",
             name, output_cycles * LANES, cycle - run_start, latency, errors - start_errors);
  endtask

  initial begin
    reset_n = 1'b0;
    errors = 0;
    combined_valid = 1'b0;
    combined_first = 1'b0;
    combined = 'x;
    repeat (3) next_cycle();
    reset_n = 1'b1;
    repeat (3) next_cycle();

    run_case("extreme", "back to back", 0);
    run_case("frame", "back to back", 0);
    run_case("extreme", "random gaps up to 40 cycles", 40);
    run_case("frame", "random gaps up to 3 cycles", 3);

    if (errors != 0) begin
      $error("hadamard_transform_tb: %0d errors", errors);
    end else begin
      $display("hadamard_transform_tb: PASS");
    end
    $finish;
  end

endmodule
