`timescale 1ns / 1ps
// Decision pass unit bench
module symbol_encoder_tb;

  localparam int WORDS = 226;
  localparam int INFO = 220;
  localparam int OUTPUT_WORDS = 7;
  localparam int PASS_CYCLES = 231;
  localparam int EXTRINSIC_BASE = 1;
  localparam int HELD_BASE = EXTRINSIC_BASE + INFO;
  localparam int BEFORE_BASE = HELD_BASE + WORDS;
  localparam int AFTER_BASE = BEFORE_BASE + WORDS;
  localparam int OUTPUT_BASE = AFTER_BASE + WORDS;
  localparam int CASE_LINES = OUTPUT_BASE + OUTPUT_WORDS;
  localparam logic [31:0] LAST_ITERATION = 32'd1;
  localparam logic [31:0] LONG_STALL = 32'd2;
  localparam int STALL_CYCLES = 400;
  localparam int LAST_WORD_HOLD = 40;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4.3475 clk = ~clk;

  string directory = "tests/cases/unit/decoder";
  logic [31:0] vectors [CASE_LINES];

  // Bench-driven ports
  logic        encoder_start = 1'b0;
  logic        last_iteration = 1'b0;
  logic        word_ready = 1'b0;
  logic        llr_load_enable = 1'b0;
  logic        llr_load_write = 1'b0;
  logic [7:0]  llr_load_address = '0;
  logic [31:0] llr_load_write_data = '0;
  logic        ext_load_enable = 1'b0;
  logic [7:0]  ext_load_address = '0;
  logic [15:0] ext_load_write_data = '0;

  // Decision pass ports
  logic        encoder_done;
  logic        ext_encoder_a_enable;
  logic        ext_encoder_a_write;
  logic [7:0]  ext_encoder_a_address;
  logic [15:0] ext_encoder_a_write_data;
  logic [15:0] ext_encoder_a_write_mask;
  logic [15:0] ext_a_read_data;
  logic        ext_encoder_b_enable;
  logic        ext_encoder_b_write;
  logic [7:0]  ext_encoder_b_address;
  logic [15:0] ext_encoder_b_write_data;
  logic [15:0] ext_encoder_b_write_mask;
  logic [15:0] ext_b_read_data;
  logic        llr_encoder_enable;
  logic        llr_encoder_write;
  logic [7:0]  llr_encoder_address;
  logic [31:0] llr_encoder_write_data;
  logic [31:0] llr_encoder_write_mask;
  logic [31:0] llr_read_data;
  logic [7:0]  decision_index;
  logic [2:0]  held_decisions;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  symbol_encoder u_dut (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .encoder_start            (encoder_start),
    .last_iteration           (last_iteration),
    .encoder_done             (encoder_done),
    .ext_encoder_a_enable     (ext_encoder_a_enable),
    .ext_encoder_a_write      (ext_encoder_a_write),
    .ext_encoder_a_address    (ext_encoder_a_address),
    .ext_encoder_a_write_data (ext_encoder_a_write_data),
    .ext_encoder_a_write_mask (ext_encoder_a_write_mask),
    .ext_a_read_data          (ext_a_read_data),
    .ext_encoder_b_enable     (ext_encoder_b_enable),
    .ext_encoder_b_write      (ext_encoder_b_write),
    .ext_encoder_b_address    (ext_encoder_b_address),
    .ext_encoder_b_write_data (ext_encoder_b_write_data),
    .ext_encoder_b_write_mask (ext_encoder_b_write_mask),
    .ext_b_read_data          (ext_b_read_data),
    .llr_encoder_enable       (llr_encoder_enable),
    .llr_encoder_write        (llr_encoder_write),
    .llr_encoder_address      (llr_encoder_address),
    .llr_encoder_write_data   (llr_encoder_write_data),
    .llr_encoder_write_mask   (llr_encoder_write_mask),
    .decision_index           (decision_index),
    .held_decisions           (held_decisions),
    .word_valid               (word_valid),
    .word_ready               (word_ready),
    .word_data                (word_data),
    .word_last                (word_last)
  );

  // Memories, their users merged by OR as at the top
  sram_2p_256x16 u_extrinsic (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .a_enable     (ext_encoder_a_enable | ext_load_enable),
    .a_write      (ext_encoder_a_write | ext_load_enable),
    .a_address    (ext_encoder_a_address | ext_load_address),
    .a_write_data (ext_encoder_a_write_data | ext_load_write_data),
    .a_write_mask (ext_encoder_a_write_mask | {16{ext_load_enable}}),
    .a_read_data  (ext_a_read_data),
    .b_enable     (ext_encoder_b_enable),
    .b_write      (ext_encoder_b_write),
    .b_address    (ext_encoder_b_address),
    .b_write_data (ext_encoder_b_write_data),
    .b_write_mask (ext_encoder_b_write_mask),
    .b_read_data  (ext_b_read_data)
  );

  sram_256x32 u_llr (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .enable     (llr_encoder_enable | llr_load_enable),
    .write      (llr_encoder_write | llr_load_write),
    .address    (llr_encoder_address | llr_load_address),
    .write_data (llr_encoder_write_data | llr_load_write_data),
    .write_mask (llr_encoder_write_mask | {32{llr_load_write}}),
    .read_data  (llr_read_data)
  );

  // Held decisions of the decoder, as the vectors give them
  assign held_decisions = (decision_index < 8'(WORDS)) ? vectors[HELD_BASE + int'(decision_index)][2:0] : 3'b000;

  // Count checks and failures
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit good, input string message);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 20) begin
        $error("symbol_encoder_tb: %s", message);
      end
    end
  endfunction

  // Track the pass
  int          cycle = 0;
  int          start_cycle;
  int          done_cycle;
  int          last_taken_cycle;
  int          last_write_cycle;
  bit          pass_running = 1'b0;
  int          reads;
  int          writes;
  int          words_taken;
  int          stalled_cycles;
  bit          offered = 1'b0;
  logic [31:0] offered_data;
  logic        offered_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The bench drives its inputs on the falling edge and samples on the rising edge
  always @(posedge clk) begin
    if (encoder_start) begin
      pass_running = 1'b1;
      reads = 0;
      writes = 0;
      words_taken = 0;
      stalled_cycles = 0;
      start_cycle = cycle;
    end else if (encoder_done) begin
      pass_running = 1'b0;
      done_cycle = cycle;
    end

    if (reset_n) begin
      // Check one access a cycle on the single-port macro and on port A
      check(!(llr_encoder_enable && llr_load_enable), "LLR memory has two requests in a cycle");
      check(!(ext_encoder_a_enable && ext_load_enable), "extrinsic port A has two requests in a cycle");

      // Check that every bundle is known and idle outside its accesses
      check(!$isunknown({ext_encoder_a_enable, ext_encoder_a_write, ext_encoder_a_address,
                         ext_encoder_a_write_data, ext_encoder_a_write_mask, ext_encoder_b_enable,
                         ext_encoder_b_write, ext_encoder_b_address, ext_encoder_b_write_data,
                         ext_encoder_b_write_mask, llr_encoder_enable, llr_encoder_write,
                         llr_encoder_address, llr_encoder_write_data, llr_encoder_write_mask,
                         decision_index, word_valid, word_data, word_last, encoder_done}),
            "a request bundle, an output word or encoder_done is unknown");
      check(ext_encoder_a_enable || ext_encoder_a_address == 8'd0, "extrinsic port A bundle not idle");
      check(!ext_encoder_b_enable && ext_encoder_b_address == 8'd0, "decision pass uses extrinsic port B");
      check(!ext_encoder_a_write && ext_encoder_a_write_data == 16'd0 && ext_encoder_a_write_mask == 16'd0
            && !ext_encoder_b_write && ext_encoder_b_write_data == 16'd0 && ext_encoder_b_write_mask == 16'd0,
            "decision pass writes the extrinsic memory");
      check(llr_encoder_enable || (!llr_encoder_write && llr_encoder_address == 8'd0
                                   && llr_encoder_write_data == 32'd0 && llr_encoder_write_mask == 32'd0),
            "LLR bundle not idle");
      check(pass_running || !(ext_encoder_a_enable || ext_encoder_b_enable || llr_encoder_enable),
            "decision pass accesses a memory outside its pass");

      // Check the read addresses, word k on port A
      if (ext_encoder_a_enable) begin
        check(ext_encoder_a_address == 8'(reads), $sformatf("read %0d at address %0d", reads,
                                                           ext_encoder_a_address));
        reads++;
      end

      // Check each decision write
      if (llr_encoder_enable) begin
        check(!last_iteration, "decision write in the last iteration");
        check(llr_encoder_write && llr_encoder_write_mask == 32'h0700_0000,
              $sformatf("decision access %0d is not a masked write", writes));
        check(llr_encoder_address == 8'(writes), $sformatf("decision write %0d to address %0d", writes,
                                                           llr_encoder_address));
        if (writes < WORDS) begin
          check(llr_encoder_write_data == (vectors[AFTER_BASE + writes] & 32'h0700_0000),
                $sformatf("decision write %0d is %08h, expected %08h", writes, llr_encoder_write_data,
                          vectors[AFTER_BASE + writes] & 32'h0700_0000));
        end
        writes++;
        last_write_cycle = cycle;
      end

      // Check the output words and their handshake
      if (offered) begin
        check(word_valid && word_data == offered_data && word_last == offered_last,
              "output word changed before it was taken");
      end
      check(word_valid || (word_data == 32'd0 && !word_last), "output word not idle");
      if (word_valid && word_ready) begin
        check(last_iteration, "output word outside the last iteration");
        if (words_taken < OUTPUT_WORDS) begin
          check(word_data == vectors[OUTPUT_BASE + words_taken]
                && word_last == (words_taken == OUTPUT_WORDS - 1),
                $sformatf("output word %0d is %08h last %0d, expected %08h", words_taken, word_data,
                          word_last, vectors[OUTPUT_BASE + words_taken]));
        end
        words_taken++;
        last_taken_cycle = cycle;
      end
      if (word_valid && !word_ready) begin
        stalled_cycles++;
      end
      offered = word_valid && !word_ready;
      offered_data = word_data;
      offered_last = word_last;
    end
  end

  // Drive word_ready at random. A long stall also holds the second word for
  // most of the pass and the last word for 40 cycles.
  bit long_stall = 1'b0;
  int ready_percent = 70;
  int last_word_hold;

  always begin
    @(negedge clk);
    if (encoder_start) begin
      last_word_hold = 0;
    end
    if (long_stall && pass_running && words_taken == 1 && cycle - start_cycle < STALL_CYCLES) begin
      word_ready <= 1'b0;
    end else if (long_stall && word_valid && word_last && last_word_hold < LAST_WORD_HOLD) begin
      word_ready <= 1'b0;
      last_word_hold++;
    end else begin
      word_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Load the memories through the bench bundles
  task automatic load_memories();
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      llr_load_enable <= 1'b1;
      llr_load_write <= 1'b1;
      llr_load_address <= 8'(word);
      llr_load_write_data <= vectors[BEFORE_BASE + word];
      ext_load_enable <= word < INFO;
      ext_load_address <= (word < INFO) ? 8'(word) : 8'd0;
      ext_load_write_data <= (word < INFO) ? vectors[EXTRINSIC_BASE + word][15:0] : 16'd0;
    end
    @(negedge clk);
    llr_load_enable <= 1'b0;
    llr_load_write <= 1'b0;
    llr_load_address <= '0;
    llr_load_write_data <= '0;
    ext_load_enable <= 1'b0;
    ext_load_address <= '0;
    ext_load_write_data <= '0;
  endtask

  // Read the LLR memory back. The data of a request made in one loop pass
  // is seen at the end of the next pass.
  task automatic check_llr(input string name);
    int mismatches = 0;
    for (int word = 0; word <= WORDS; word++) begin
      llr_load_enable <= word < WORDS;
      llr_load_address <= (word < WORDS) ? 8'(word) : 8'd0;
      @(negedge clk);
      if (word >= 1) begin
        if (llr_read_data !== vectors[AFTER_BASE + word - 1]) begin
          mismatches++;
          check(0, $sformatf("%s: LLR word %0d is %08h, expected %08h", name, word - 1, llr_read_data,
                             vectors[AFTER_BASE + word - 1]));
        end else begin
          check(1, "");
        end
      end
    end
    llr_load_enable <= 1'b0;
    llr_load_address <= '0;
    @(negedge clk);
    $display("symbol_encoder_tb: %s: %0d LLR words differ", name, mismatches);
  endtask

  // Run one decision pass case
  task automatic run_case(input string name);
    string       path;
    int          file;
    int          waited;
    logic [31:0] flags;

    path = {directory, "/encoder_", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "symbol_encoder_tb: cannot open %s", path);
    end
    $fclose(file);
    vectors[CASE_LINES - 1] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[CASE_LINES - 1])) begin
      $fatal(1, "symbol_encoder_tb: %s is short", path);
    end
    flags = vectors[0];

    load_memories();
    long_stall = (flags & LONG_STALL) != 0;
    @(negedge clk);
    last_iteration <= (flags & LAST_ITERATION) != 0;
    encoder_start <= 1'b1;
    @(negedge clk);
    encoder_start <= 1'b0;
    waited = 0;
    while (!encoder_done && waited < 4 * STALL_CYCLES + PASS_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check(encoder_done, $sformatf("%s: no encoder_done", name));
    @(negedge clk);
    check(!encoder_done, $sformatf("%s: encoder_done longer than a cycle", name));
    @(negedge clk);

    check(reads == INFO, $sformatf("%s: %0d reads", name, reads));
    if ((flags & LAST_ITERATION) != 0) begin
      check(writes == 0, $sformatf("%s: %0d decision writes in the last iteration", name, writes));
      check(words_taken == OUTPUT_WORDS, $sformatf("%s: %0d words taken", name, words_taken));
      check(done_cycle > last_taken_cycle, $sformatf("%s: done before the last word was taken", name));
    end else begin
      check(writes == WORDS, $sformatf("%s: %0d decision writes", name, writes));
      check(done_cycle > last_write_cycle, $sformatf("%s: done before the last write", name));
      check(words_taken == 0, $sformatf("%s: %0d words outside the last iteration", name, words_taken));
      check(done_cycle - start_cycle == PASS_CYCLES,
            $sformatf("%s: pass took %0d cycles, expected %0d", name, done_cycle - start_cycle, PASS_CYCLES));
    end
    $display("symbol_encoder_tb: %s: pass of %0d cycles, %0d writes, %0d words, %0d stalled cycles",
             name, done_cycle - start_cycle, writes, words_taken, stalled_cycles);
    check_llr(name);
  endtask

  initial begin
    string list_path;
    string line;
    int    list;
    int    cases;

    cases = 0;
    void'($value$plusargs("directory=%s", directory));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    list_path = {directory, "/encoder_cases.txt"};
    list = $fopen(list_path, "r");
    if (list == 0) begin
      $fatal(1, "symbol_encoder_tb: cannot open %s", list_path);
    end

    repeat (3) @(negedge clk);
    reset_n <= 1'b1;
    repeat (3) @(negedge clk);

    while ($fgets(line, list) > 0) begin
      string name;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      void'($sscanf(line, "%s", name));
      $display("symbol_encoder_tb: case %s", name);
      run_case(name);
      cases++;
    end
    $fclose(list);

    check(cases > 0, "no cases in the list");
    $display("symbol_encoder_tb: %0d cases, %0d checks, %0d failures", cases, checks, failures);
    if (failures == 0) begin
      $display("symbol_encoder_tb: PASS");
    end else begin
      $error("symbol_encoder_tb: FAIL");
    end
    $finish;
  end

endmodule
