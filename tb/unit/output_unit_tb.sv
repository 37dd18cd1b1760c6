// Output unit bench
module output_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned WORDS = 20000;

  logic        clk;
  logic        reset_n;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic        east_valid;
  logic        east_ready;
  logic [31:0] east_data;
  logic        east_last;
  logic        last_word_sent;

  bit          in_reset;
  int unsigned offered_count;
  int unsigned received_count;
  int unsigned cycle;
  int unsigned last_transfer_cycle;
  int unsigned errors;
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned stall_cycles;
  bit          last_pending;
  bit          held_valid;
  logic [31:0] held_data;
  logic        held_last;

  output_unit dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last),
    .east_valid     (east_valid),
    .east_ready     (east_ready),
    .east_data      (east_data),
    .east_last      (east_last),
    .last_word_sent (last_word_sent)
  );

  always #4 clk = ~clk;

  function automatic logic [31:0] word_value(int unsigned index);
    return index * 32'h9E37_79B9 + 32'h1234_5678;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Offer words, holding each until it is taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      word_valid <= 1'b0;
    end else if (!word_valid || word_ready) begin
      if (offered_count < WORDS && $urandom_range(99) < valid_percent) begin
        word_valid <= 1'b1;
        word_data <= word_value(offered_count);
        word_last <= (offered_count % 7) == 6;
        offered_count <= offered_count + 1;
      end else begin
        word_valid <= 1'b0;
      end
    end
  end

  // Drive east_ready, with forced stalls
  always @(posedge clk) begin
    if (stall_cycles != 0) begin
      east_ready <= 1'b0;
      stall_cycles <= stall_cycles - 1;
    end else begin
      east_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Check the east side
  always @(posedge clk) begin
    if (in_reset) begin
      if (east_valid !== 1'b0) begin
        fail("east_valid high in reset");
      end
      held_valid <= 1'b0;
      last_pending <= 1'b0;
    end else begin
      if (last_word_sent !== last_pending) begin
        fail("last_word_sent does not follow the last word");
      end
      last_pending <= east_valid && east_ready && east_last;
      if (held_valid && (east_valid !== 1'b1 || east_data !== held_data || east_last !== held_last)) begin
        fail("east word changed before it was transferred");
      end
      held_valid <= east_valid && !east_ready;
      held_data <= east_data;
      held_last <= east_last;
      if (east_valid && east_ready) begin
        if (east_data !== word_value(received_count)) begin
          fail($sformatf("word %0d is %h, expected %h", received_count, east_data, word_value(received_count)));
        end
        if (east_last !== ((received_count % 7) == 6)) begin
          fail($sformatf("east_last wrong on word %0d", received_count));
        end
        received_count <= received_count + 1;
        last_transfer_cycle <= cycle;
      end
    end
  end

  task automatic drain(int unsigned limit);
    int unsigned start;
    start = cycle;
    while (received_count < WORDS && cycle - start < limit) begin
      @(negedge clk);
    end
    if (received_count != WORDS) begin
      fail($sformatf("only %0d of %0d words arrived", received_count, WORDS));
    end
  endtask

  task automatic restart;
    @(negedge clk);
    reset_n = 1'b0;
    in_reset = 1'b1;
    repeat (3) @(negedge clk);
    offered_count = 0;
    received_count = 0;
    reset_n = 1'b1;
    in_reset = 1'b0;
  endtask

  initial begin
    int unsigned start;
    int unsigned full_rate_cycles;

    clk = 1'b0;
    reset_n = 1'b1;
    in_reset = 1'b1;
    word_valid = 1'b0;
    word_data = 32'd0;
    word_last = 1'b0;
    east_ready = 1'b0;
    offered_count = 0;
    received_count = 0;
    cycle = 0;
    last_transfer_cycle = 0;
    errors = 0;
    valid_percent = 100;
    ready_percent = 100;
    stall_cycles = 0;
    last_pending = 1'b0;
    held_valid = 1'b0;
    held_data = 32'd0;
    held_last = 1'b0;
    #1 reset_n = 1'b0;

    $display("full rate");
    restart();
    start = cycle;
    drain(WORDS * 2);
    full_rate_cycles = last_transfer_cycle - start;
    $display("  %0d words in %0d cycles", received_count, full_rate_cycles);
    if (full_rate_cycles > WORDS + 4) begin
      fail("full rate is not one word a cycle");
    end

    for (int unsigned percent = 20; percent < 100; percent += 35) begin
      restart();
      valid_percent = $urandom_range(100, 30);
      ready_percent = percent;
      $display("random back-pressure, valid %0d%%, ready %0d%%", valid_percent, ready_percent);
      drain(WORDS * 20);
      $display("  %0d words checked", received_count);
    end

    $display("long stalls");
    restart();
    valid_percent = 100;
    ready_percent = 100;
    repeat (10) begin
      stall_cycles = $urandom_range(50000, 1000);
      repeat ($urandom_range(200, 10)) @(negedge clk);
    end
    drain(WORDS * 40);
    $display("  %0d words checked", received_count);

    $display("reset in mid-stream");
    valid_percent = 70;
    ready_percent = 60;
    repeat (500) @(negedge clk);
    #1 reset_n = 1'b0;
    #1 if (east_valid !== 1'b0) begin
      fail("east_valid not low at once in reset");
    end
    restart();
    drain(WORDS * 20);
    $display("  %0d words checked after the reset", received_count);

    if (errors == 0) begin
      $display("output_unit_tb PASS");
    end else begin
      $display("output_unit_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
