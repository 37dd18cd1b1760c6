// Combiner bench
module combiner_tb;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int CYCLES = 64 / LANES;
  localparam int SYMBOLS = 96;

  logic clk;
  logic reset_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the vectors of one case
  logic [16:0] products [SYMBOLS*64*3];
  logic [11:0] expected_combined [SYMBOLS*64];

  logic [2:0]             lane_valid;
  logic [2:0]             lane_first;
  logic [3*LANES*17-1:0]  lane_products;
  logic                   combined_valid;
  logic                   combined_first;
  logic [LANES*12-1:0]    combined;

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

  // Check the outputs
  int errors;
  int cycle;
  int output_cycles;
  int saturated;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_cycle();
    if (!combined_valid) begin
      if (combined_first) begin
        report("combined_first without combined_valid");
      end
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      automatic int chip = LANES * output_cycles + l;
      if (chip >= SYMBOLS * 64) begin
        report("output after the last chip");
      end else if (combined[12*l +: 12] !== expected_combined[chip]) begin
        report($sformatf("z of chip %0d of symbol %0d is %0d, expected %0d", chip % 64, chip / 64,
                         $signed(combined[12*l +: 12]), $signed(expected_combined[chip])));
      end else if (combined[12*l +: 12] == 12'h7ff || combined[12*l +: 12] == 12'h801) begin
        saturated++;
      end
    end
    if (combined_first !== (output_cycles % CYCLES == 0)) begin
      report("combined_first out of place");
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

  // Feed one case, with idle cycles anywhere when gaps is set
  task automatic run_case(input string name, input bit gaps);
    string directory;
    int start_errors;
    int unsigned state;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/unit/transform";
    end
    $readmemh({directory, "/", name, "_products.hex"}, products);
    $readmemh({directory, "/", name, "_combined.hex"}, expected_combined);
    if ($isunknown(products[SYMBOLS*64*3-1]) || $isunknown(expected_combined[SYMBOLS*64-1])) begin
      report($sformatf("vectors of case %s missing or short in %s", name, directory));
    end

    start_errors = errors;
    output_cycles = 0;
    saturated = 0;
    state = SEED;
    $display("case %s: %0d symbols at %0d lanes, %s", name, SYMBOLS, LANES, gaps ? "with idle cycles" : "back to back");

    for (int i = 0; i < SYMBOLS * CYCLES; i++) begin
      state = state * 1103515245 + 12345;
      if (gaps && (state >> 16) % 4 == 0) begin
        lane_valid = 3'b000;
        lane_first = 3'b000;
        lane_products = 'x;
        next_cycle();
      end
      lane_valid = 3'b111;
      lane_first = (i % CYCLES == 0) ? 3'b111 : 3'b000;
      for (int f = 0; f < 3; f++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_products[17*(f*LANES+l) +: 17] = products[3*(LANES*i + l) + f];
        end
      end
      next_cycle();
    end
    lane_valid = 3'b000;
    lane_first = 3'b000;
    lane_products = 'x;
    repeat (4) next_cycle();

    if (output_cycles != SYMBOLS * CYCLES) begin
      report($sformatf("%0d output cycles, expected %0d", output_cycles, SYMBOLS * CYCLES));
    end
    $display("case %s: %0d z checked, %0d saturated, %0d errors", name, output_cycles * LANES, saturated,
             errors - start_errors);
  endtask

  initial begin
    reset_n = 1'b0;
    errors = 0;
    lane_valid = 3'b000;
    lane_first = 3'b000;
    lane_products = 'x;
    repeat (3) next_cycle();
    reset_n = 1'b1;
    repeat (3) next_cycle();

    run_case("extreme", 1'b0);
    run_case("frame", 1'b1);
    run_case("extreme", 1'b1);

    if (errors != 0) begin
      $error("combiner_tb: %0d errors", errors);
    end else begin
      $display("combiner_tb: PASS");
    end
    $finish;
  end

endmodule
