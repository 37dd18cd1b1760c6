// Control output X bench
`timescale 1ns/1ps
module control_x_tb;

  localparam int BEATS_PER_FRAME = 4704;
  localparam int WORDS_PER_FRAME = 7;
  localparam int FRAME_TIMEOUT = 45000;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam real CLK_HALF_PERIOD_NS = 4.3475;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;

  logic        clk;
  logic        rst_n;
  logic        west_valid;
  logic        west_ready;
  logic [63:0] west_data;
  logic [1:0]  west_kind;
  logic        west_first;
  logic        east_valid;
  logic        east_ready;
  logic        east_last;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  logic [67:0] beats [BEATS_PER_FRAME];
  string       case_name;
  bit          core_watch;
  bit          port_watch;
  int          unknowns;
  int          words;
  int          east_seed;
  longint      cycle;

  /* verilator lint_off PINCONNECTEMPTY */
  driftwood_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .west_valid (west_valid),
    .west_ready (west_ready),
    .west_data  (west_data),
    .west_kind  (west_kind),
    .west_first (west_first),
    .east_valid (east_valid),
    .east_ready (east_ready),
    .east_data  (),
    .east_last  (east_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Clocks
  // reg_clk starts 3.1 ns late, so that the edges of the two clocks do not line up.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_PERIOD_NS);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever begin
      #10.0;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report an unknown control output
  task automatic note_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xcheck: %s is %b at %0.1f ns, clk cycle %0d", name, value, $realtime, cycle);
      end
    end
  endtask

  // Watch the control outputs in the middle of every clock cycle
  initial begin
    forever begin
      @(negedge clk);
      if (core_watch) begin
        note_unknown("west_ready", west_ready);
        note_unknown("east_valid", east_valid);
        note_unknown("east_last", east_last);
      end
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      if (port_watch) begin
        note_unknown("reg_ack", reg_ack);
      end
    end
  end

  // Start watching a domain once its reset has acted
  initial begin
    forever begin
      @(negedge rst_n);
      #1;
      core_watch = 1'b1;
      note_unknown("west_ready in reset", west_ready);
      note_unknown("east_valid in reset", east_valid);
      note_unknown("east_last in reset", east_last);
      note_unknown("reg_ack in core reset", reg_ack);
    end
  end

  initial begin
    forever begin
      @(negedge reg_rst_n);
      #1;
      port_watch = 1'b1;
      note_unknown("reg_ack in port reset", reg_ack);
    end
  end

  // Take east words at random
  initial begin
    forever begin
      @(negedge clk);
      east_ready = 1'($urandom_range(1, 0));
      if (east_valid === 1'b1 && east_ready) begin
        words++;
        if (east_last === 1'b1) begin
          $display("xcheck: last word of a frame taken at clk cycle %0d", cycle);
        end
      end
    end
  end

  task automatic fail(input string reason);
    $display("xcheck: %s at %0.1f ns, clk cycle %0d", reason, $realtime, cycle);
    $error("X CHECK FAIL");
    $finish;
  endtask

  // Run one register access as a four-phase master
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", address));
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("acknowledge for address %h held", address));
      end
    end
    $display("xcheck: %s %h gives %h at clk cycle %0d", write ? "write" : "read", address, result, cycle);
  endtask

  // Send beats of the case from the first on, deciding each transfer at the falling edge
  task automatic send_beats(input int count);
    int index;
    int waited;
    bit taken;
    index = 0;
    waited = 0;
    @(negedge clk);
    while (index < count) begin
      {west_first, west_kind, west_data} = {beats[index][66], beats[index][65:64], beats[index][63:0]};
      west_valid = 1'b1;
      taken = (west_ready === 1'b1);
      @(negedge clk);
      if (taken) begin
        index++;
        waited = 0;
      end else begin
        waited++;
        if (waited > FRAME_TIMEOUT) begin
          fail($sformatf("west_ready low for %0d cycles at beat %0d", waited, index));
        end
      end
    end
    west_valid = 1'b0;
    $display("xcheck: %0d beats sent by clk cycle %0d", count, cycle);
  endtask

  initial begin
    cycle = 0;
    unknowns = 0;
    words = 0;
    core_watch = 1'b0;
    port_watch = 1'b0;
    if (!$value$plusargs("seed=%d", east_seed)) begin
      east_seed = 1;
    end
    void'($urandom(east_seed));

    // Load one frame of the case
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean";
    end
    for (int index = 0; index < BEATS_PER_FRAME; index++) begin
      beats[index] = 68'hx;
    end
    $readmemh({"tests/cases/", case_name, "/beats.hex"}, beats);
    if ($isunknown(beats[BEATS_PER_FRAME - 1])) begin
      fail({"tests/cases/", case_name, "/beats.hex holds less than a frame"});
    end

    // Hold every input known, with both resets high
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    west_valid = 1'b0;
    east_ready = 1'b0;
    west_data = 64'd0;
    west_kind = 2'd0;
    west_first = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // Reset both domains
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("xcheck: both resets asserted");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("xcheck: both resets released at clk cycle %0d", cycle);

    // Serve local and core registers
    register_access(1'b0, ADDRESS_ID, 32'd0);
    register_access(1'b1, ADDRESS_SCRATCH, 32'h5a5a_0f0f);
    register_access(1'b0, ADDRESS_CONTROL, 32'd0);
    register_access(1'b0, ADDRESS_STATUS, 32'd0);

    // Decode one frame from memories that start unknown
    send_beats(BEATS_PER_FRAME);
    begin
      int waited;
      waited = 0;
      while (words < WORDS_PER_FRAME) begin
        @(negedge clk);
        waited++;
        if (waited > FRAME_TIMEOUT) begin
          fail($sformatf("%0d words after %0d cycles", words, waited));
        end
      end
    end
    $display("xcheck: %0d words taken by clk cycle %0d", words, cycle);
    register_access(1'b0, ADDRESS_FRAME_COUNT, 32'd0);

    // Reset the core alone in the middle of the next frame
    send_beats(1000);
    rst_n = 1'b0;
    $display("xcheck: core reset asserted at clk cycle %0d", cycle);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    register_access(1'b0, ADDRESS_CONTROL, 32'd0);

    // Reset the port alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    $display("xcheck: port reset asserted at clk cycle %0d", cycle);
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_STATUS, 32'd0);
    repeat (200) @(negedge clk);

    if (unknowns == 0) begin
      $display("xcheck: no control output unknown after reset, %0d clk cycles", cycle);
      $display("X CHECK PASS");
    end else begin
      $display("xcheck: %0d unknown control outputs", unknowns);
      $error("X CHECK FAIL");
    end
    $finish;
  end

endmodule
