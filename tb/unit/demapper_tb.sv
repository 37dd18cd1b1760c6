// Demapper bench
module demapper_tb;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int CYCLES = 64 / LANES;
  localparam int SYMBOLS = 96;
  localparam int WRITES = 7 * SYMBOLS;
  localparam int FIRST_SLOT = 8;
  localparam int LEAD = 16;
  localparam int ORDER_BITS = $clog2(CYCLES);

  logic clk;
  logic reset_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the vectors of one case
  logic [17:0] values [SYMBOLS*64];
  logic [17:0] expected_write [WRITES];

  // Model the front timer with its lead-in
  logic       front_start;
  logic       running;
  int         pass_cycle;
  logic [5:0] front_slot;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass_cycle <= 0;
    end else if (front_start) begin
      running <= 1'b1;
      pass_cycle <= 0;
    end else if (running) begin
      pass_cycle <= pass_cycle + 1;
    end
  end

  assign front_slot = 6'(pass_cycle < LEAD ? pass_cycle : (pass_cycle - LEAD) % WINDOW);

  logic                  transform_valid;
  logic                  transform_first;
  logic                  transform_last;
  logic [LANES*6-1:0]    transform_index;
  logic [LANES*18-1:0]   transform_value;
  logic                  llr_demapper_enable;
  logic                  llr_demapper_write;
  logic [7:0]            llr_demapper_address;
  logic [31:0]           llr_demapper_write_data;
  logic [31:0]           llr_demapper_write_mask;
  logic                  front_done;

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

  // Check the outputs
  int errors;
  int write_count;
  int done_count;
  int last_write_cycle;
  int slot_use [64];

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at pass cycle %0d: %s", pass_cycle, what);
    end
  endtask

  task automatic check_cycle();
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
        if (!llr_demapper_write || llr_demapper_address !== word
            || llr_demapper_write_mask !== 32'hff << (8 * field)
            || llr_demapper_write_data !== 32'(llr) << (8 * field)) begin
          report($sformatf("write %0d (symbol %0d bit %0d): word %0d data %h mask %h, expected word %0d field %0d LLR %0d",
                           write_count, write_count / 7, write_count % 7, llr_demapper_address,
                           llr_demapper_write_data, llr_demapper_write_mask, word, field, $signed(llr)));
        end
      end
      write_count++;
      last_write_cycle = pass_cycle;
    end

    if (front_done) begin
      done_count++;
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

  // Drive the inputs just after the clock edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Run one front pass. Symbol n starts offset cycles into window n + 2,
  // plus a random shift that keeps it inside the window.
  task automatic run_case(input string name, input int offset, input bit shuffle);
    string directory;
    int start_errors;
    int unsigned state;
    int order [CYCLES];

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/unit/transform";
    end
    $readmemh({directory, "/", name, "_transform.hex"}, values);
    $readmemh({directory, "/", name, "_writes.hex"}, expected_write);
    if ($isunknown(values[SYMBOLS*64-1]) || $isunknown(expected_write[WRITES-1])) begin
      report($sformatf("vectors of case %s missing or short in %s", name, directory));
    end

    start_errors = errors;
    write_count = 0;
    done_count = 0;
    last_write_cycle = -10;
    for (int s = 0; s < 64; s++) begin
      slot_use[s] = 0;
    end
    state = SEED;
    $display("case %s: %0d symbols at %0d lanes, offset %0d, %s order", name, SYMBOLS, LANES, offset,
             shuffle ? "shuffled" : "natural");

    front_start = 1'b1;
    next_cycle();
    front_start = 1'b0;

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      automatic int start = LEAD + (symbol + 2) * WINDOW + offset;

      // Shift the symbol and shuffle its cycles
      state = state * 1103515245 + 12345;
      start += (state >> 16) % (WINDOW - CYCLES + 1);
      for (int i = 0; i < CYCLES; i++) begin
        order[i] = i;
      end
      for (int i = CYCLES - 1; i > 0 && shuffle; i--) begin
        automatic logic [ORDER_BITS-1:0] j;
        automatic int held = order[i];
        state = state * 1103515245 + 12345;
        j = ORDER_BITS'((state >> 16) % (i + 1));
        order[i] = order[j];
        order[j] = held;
      end

      while (pass_cycle < start) begin
        next_cycle();
      end
      for (int i = 0; i < CYCLES; i++) begin
        transform_valid = 1'b1;
        transform_first = (i == 0);
        transform_last = (i == CYCLES - 1);
        for (int l = 0; l < LANES; l++) begin
          automatic int index = LANES * order[i] + l;
          transform_index[6*l +: 6] = 6'(index);
          transform_value[18*l +: 18] = values[64*symbol + index];
        end
        next_cycle();
      end
      transform_valid = 1'b0;
      transform_first = 1'b0;
      transform_last = 1'b0;
      transform_index = 'x;
      transform_value = 'x;
    end

    for (int cycle = 0; cycle < 4 * WINDOW && done_count == 0; cycle++) begin
      next_cycle();
    end
    repeat (4) next_cycle();

    if (done_count != 1) begin
      report($sformatf("%0d front_done pulses", done_count));
    end
    $display("case %s: %0d writes checked, %0d errors, last write %0d cycles after front_start",
             name, write_count, errors - start_errors, last_write_cycle + 1);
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
    errors = 0;
    front_start = 1'b0;
    transform_valid = 1'b0;
    transform_first = 1'b0;
    transform_last = 1'b0;
    transform_index = 'x;
    transform_value = 'x;
    repeat (3) next_cycle();
    reset_n = 1'b1;
    repeat (3) next_cycle();

    run_case("peaks", 0, 1'b0);
    run_case("extreme", 25, 1'b1);
    run_case("frame", 9, 1'b1);

    if (errors != 0) begin
      $error("demapper_tb: %0d errors", errors);
    end else begin
      $display("demapper_tb: PASS");
    end
    $finish;
  end

endmodule
