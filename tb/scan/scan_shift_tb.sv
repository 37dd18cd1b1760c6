// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 4096;
  localparam real HALF_PERIOD_NS = 20.0;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int          chain_length [CHAINS];
  bit          sent [CHAINS][MAX_BITS];
  int          errors;
  int          edges;
  int          extra;
  int          seed;
  int          longest;

  /* verilator lint_off PINCONNECTEMPTY */
  driftwood_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .west_valid (1'b0),
    .west_ready (),
    .west_data  (64'd0),
    .west_kind  (2'd0),
    .west_first (1'b0),
    .east_valid (),
    .east_ready (1'b0),
    .east_data  (),
    .east_last  (),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Run both clocks in phase at the tester rate
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // Compare one output bit after a number of shift edges
  // Every flop starts unknown, so a chain that is shorter than its length
  // shows a known bit too early, and a longer one is still unknown at it.
  task automatic check_bit(input int chain, input int count);
    logic observed;
    logic expected;
    observed = scan_out[chain];
    if (count < chain_length[chain]) begin
      if (observed !== 1'bx) begin
        errors++;
        if (errors <= 20) begin
          $display("scan: chain %0d shows %b after %0d edges, before its length %0d", chain, observed, count,
                   chain_length[chain]);
        end
      end
    end else begin
      expected = sent[chain][count - chain_length[chain]];
      if (observed !== expected) begin
        errors++;
        if (errors <= 20) begin
          $display("scan: chain %0d gives %b after %0d edges, %b expected (bit %0d)", chain, observed, count,
                   expected, count - chain_length[chain]);
        end
      end
      if (count == chain_length[chain] && observed === expected) begin
        $display("scan: chain %0d: first bit out after %0d edges", chain, count);
      end
    end
  endtask

  initial begin
    errors = 0;
    longest = 0;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $display("scan: +length%0d is missing", chain);
        $error("SCAN FAIL");
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    edges = longest + extra;
    if (edges > MAX_BITS) begin
      $display("scan: %0d edges exceed the bench's %0d", edges, MAX_BITS);
      $error("SCAN FAIL");
      $finish;
    end

    // Draw the patterns
    // Each chain starts with 0011, so that both transitions come early.
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < edges; bit_index++) begin
        if (bit_index < 4) begin
          sent[chain][bit_index] = (bit_index >= 2);
        end else begin
          sent[chain][bit_index] = 1'($urandom_range(1, 0));
        end
      end
    end
    $display("scan: lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d edges", chain_length[0], chain_length[1],
             chain_length[2], chain_length[3], chain_length[4], chain_length[5], chain_length[6],
             chain_length[7], edges);

    // Enter scan shift with both resets released
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'd0;

    // Shift, changing the inputs on each falling edge
    for (int count = 0; count < edges; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][count];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, count + 1);
      end
      if ((count + 1) % 200 == 0) begin
        $display("scan: %0d of %0d edges, %0d errors", count + 1, edges, errors);
      end
    end

    if (errors == 0) begin
      $display("scan: every chain passed, %0d edges", edges);
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d errors", errors);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
