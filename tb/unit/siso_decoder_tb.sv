`timescale 1ns / 1ps
// SISO decoder unit bench
module siso_decoder_tb;

  localparam int WORDS = 226;
  localparam int INFO = 220;
  localparam int STEPS = 223;
  localparam int PASS_CYCLES = 922;
  localparam int EXTRINSIC_WRITES = 2 * INFO;
  localparam int LLR_BASE = 1;
  localparam int INPUT_BASE = LLR_BASE + WORDS;
  localparam int OUTPUT_BASE = INPUT_BASE + INFO;
  localparam int METRIC_BASE = OUTPUT_BASE + INFO;
  localparam int HELD_BASE = METRIC_BASE + 2 * STEPS;
  localparam int CASE_LINES = HELD_BASE + WORDS;
  localparam logic [63:0] FIRST_ITERATION = 64'd1;
  localparam logic [63:0] KEEP_EXTRINSIC = 64'd2;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4.3475 clk = ~clk;

  string directory = "tests/cases/unit/decoder";
  logic [63:0] vectors [CASE_LINES];

  // Bench-driven ports
  logic        decoder_start = 1'b0;
  logic        first_iteration = 1'b0;
  logic        llr_load_enable = 1'b0;
  logic [7:0]  llr_load_address = '0;
  logic [31:0] llr_load_write_data = '0;
  logic        ext_load_enable = 1'b0;
  logic        ext_load_write = 1'b0;
  logic [7:0]  ext_load_address = '0;
  logic [15:0] ext_load_write_data = '0;
  logic [7:0]  decision_index = '0;

  // Decoder ports
  logic        decoder_done;
  logic        llr_decoder_enable;
  logic        llr_decoder_write;
  logic [7:0]  llr_decoder_address;
  logic [31:0] llr_decoder_write_data;
  logic [31:0] llr_decoder_write_mask;
  logic [31:0] llr_read_data;
  logic        metric_enable;
  logic        metric_write;
  logic [7:0]  metric_address;
  logic [63:0] metric_write_data;
  logic [63:0] metric_read_data;
  logic        ext_decoder_a_enable;
  logic        ext_decoder_a_write;
  logic [7:0]  ext_decoder_a_address;
  logic [15:0] ext_decoder_a_write_data;
  logic [15:0] ext_decoder_a_write_mask;
  logic [15:0] ext_a_read_data;
  logic        ext_decoder_b_enable;
  logic        ext_decoder_b_write;
  logic [7:0]  ext_decoder_b_address;
  logic [15:0] ext_decoder_b_write_data;
  logic [15:0] ext_decoder_b_write_mask;
  logic [15:0] ext_b_read_data;
  logic [2:0]  held_decisions;

  siso_decoder u_dut (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .decoder_start            (decoder_start),
    .first_iteration          (first_iteration),
    .decoder_done             (decoder_done),
    .llr_decoder_enable       (llr_decoder_enable),
    .llr_decoder_write        (llr_decoder_write),
    .llr_decoder_address      (llr_decoder_address),
    .llr_decoder_write_data   (llr_decoder_write_data),
    .llr_decoder_write_mask   (llr_decoder_write_mask),
    .llr_read_data            (llr_read_data),
    .metric_enable            (metric_enable),
    .metric_write             (metric_write),
    .metric_address           (metric_address),
    .metric_write_data        (metric_write_data),
    .metric_read_data         (metric_read_data),
    .ext_decoder_a_enable     (ext_decoder_a_enable),
    .ext_decoder_a_write      (ext_decoder_a_write),
    .ext_decoder_a_address    (ext_decoder_a_address),
    .ext_decoder_a_write_data (ext_decoder_a_write_data),
    .ext_decoder_a_write_mask (ext_decoder_a_write_mask),
    .ext_a_read_data          (ext_a_read_data),
    .ext_decoder_b_enable     (ext_decoder_b_enable),
    .ext_decoder_b_write      (ext_decoder_b_write),
    .ext_decoder_b_address    (ext_decoder_b_address),
    .ext_decoder_b_write_data (ext_decoder_b_write_data),
    .ext_decoder_b_write_mask (ext_decoder_b_write_mask),
    .ext_b_read_data          (ext_b_read_data),
    .decision_index           (decision_index),
    .held_decisions           (held_decisions)
  );

  // Memories, their users merged by OR as at the top
  sram_256x32 u_llr (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .enable     (llr_decoder_enable | llr_load_enable),
    .write      (llr_decoder_write | llr_load_enable),
    .address    (llr_decoder_address | llr_load_address),
    .write_data (llr_decoder_write_data | llr_load_write_data),
    .write_mask (llr_decoder_write_mask | {32{llr_load_enable}}),
    .read_data  (llr_read_data)
  );

  sram_256x64 u_metric (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .enable     (metric_enable),
    .write      (metric_write),
    .address    (metric_address),
    .write_data (metric_write_data),
    .read_data  (metric_read_data)
  );

  sram_2p_256x16 u_extrinsic (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .a_enable     (ext_decoder_a_enable | ext_load_enable),
    .a_write      (ext_decoder_a_write | ext_load_write),
    .a_address    (ext_decoder_a_address | ext_load_address),
    .a_write_data (ext_decoder_a_write_data | ext_load_write_data),
    .a_write_mask (ext_decoder_a_write_mask | {16{ext_load_write}}),
    .a_read_data  (ext_a_read_data),
    .b_enable     (ext_decoder_b_enable),
    .b_write      (ext_decoder_b_write),
    .b_address    (ext_decoder_b_address),
    .b_write_data (ext_decoder_b_write_data),
    .b_write_mask (ext_decoder_b_write_mask),
    .b_read_data  (ext_b_read_data)
  );

  // Count checks and failures
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit good, input string message);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 20) begin
        $error("siso_decoder_tb: %s", message);
      end
    end
  endfunction

  function automatic int interleaved(input int step);
    int offsets [4];
    offsets = '{0, 148, 200, 92};
    return (129 * step + offsets[step % 4]) % INFO;
  endfunction

  // Track the pass
  int  cycle = 0;
  int  start_cycle;
  int  done_cycle;
  bit  pass_running = 1'b0;
  int  metric_writes;
  int  extrinsic_writes;
  int  extrinsic_reads;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The bench drives its inputs on the falling edge and samples on the rising edge
  always @(posedge clk) begin
    if (decoder_start) begin
      pass_running = 1'b1;
      metric_writes = 0;
      extrinsic_writes = 0;
      extrinsic_reads = 0;
      start_cycle = cycle;
    end else if (decoder_done) begin
      pass_running = 1'b0;
      done_cycle = cycle;
    end

    if (reset_n) begin
      // Check one access a cycle on the single-port macros
      check(!(llr_decoder_enable && llr_load_enable), "LLR memory has two requests in a cycle");
      check(!(ext_decoder_a_enable && ext_load_enable), "extrinsic port A has two requests in a cycle");
      check(!(ext_decoder_a_enable && ext_decoder_b_enable && ext_decoder_a_address == ext_decoder_b_address),
            $sformatf("extrinsic ports meet at address %0d", ext_decoder_a_address));

      // Check that every bundle is known and idle outside its accesses
      check(!$isunknown({llr_decoder_enable, llr_decoder_write, llr_decoder_address, llr_decoder_write_data,
                         llr_decoder_write_mask, metric_enable, metric_write, metric_address,
                         metric_write_data, ext_decoder_a_enable, ext_decoder_a_write,
                         ext_decoder_a_address, ext_decoder_a_write_data, ext_decoder_a_write_mask,
                         ext_decoder_b_enable, ext_decoder_b_write, ext_decoder_b_address,
                         ext_decoder_b_write_data, ext_decoder_b_write_mask, decoder_done}),
            "a request bundle or decoder_done is unknown");
      check(llr_decoder_enable || llr_decoder_address == 8'd0, "LLR bundle not idle");
      check(!llr_decoder_write && llr_decoder_write_data == 32'd0 && llr_decoder_write_mask == 32'd0,
            "decoder writes the LLR memory");
      check(metric_enable || (!metric_write && metric_address == 8'd0 && metric_write_data == 64'd0),
            "metric bundle not idle");
      check(ext_decoder_a_enable || ext_decoder_a_address == 8'd0, "extrinsic port A bundle not idle");
      check(!ext_decoder_a_write && ext_decoder_a_write_data == 16'd0 && ext_decoder_a_write_mask == 16'd0,
            "decoder writes through extrinsic port A");
      check(ext_decoder_b_enable || (!ext_decoder_b_write && ext_decoder_b_address == 8'd0
                                     && ext_decoder_b_write_data == 16'd0
                                     && ext_decoder_b_write_mask == 16'd0),
            "extrinsic port B bundle not idle");
      check(ext_decoder_b_write || !ext_decoder_b_enable, "decoder reads through extrinsic port B");
      check(pass_running || !(llr_decoder_enable || metric_enable || ext_decoder_a_enable || ext_decoder_b_enable),
            "decoder accesses a memory outside its pass");

      // Check the forward metrics as they are written
      if (metric_enable && metric_write) begin
        if (metric_writes < 2 * STEPS) begin
          check(metric_address == 8'(metric_writes % STEPS),
                $sformatf("metric write %0d to address %0d", metric_writes, metric_address));
          check(metric_write_data == vectors[METRIC_BASE + metric_writes],
                $sformatf("metric write %0d is %016h, expected %016h", metric_writes, metric_write_data,
                          vectors[METRIC_BASE + metric_writes]));
        end
        metric_writes++;
      end

      // Check the interleaved addresses of code 2
      if (ext_decoder_b_enable) begin
        if (extrinsic_writes < INFO) begin
          check(ext_decoder_b_write_mask == 16'h00FF && ext_decoder_b_address == 8'(INFO - 1 - extrinsic_writes),
                $sformatf("code 1 extrinsic write %0d to address %0d, mask %04h", extrinsic_writes,
                          ext_decoder_b_address, ext_decoder_b_write_mask));
        end else begin
          check(ext_decoder_b_write_mask == 16'hFF00
                && ext_decoder_b_address == 8'(interleaved(EXTRINSIC_WRITES - 1 - extrinsic_writes)),
                $sformatf("code 2 extrinsic write %0d to address %0d, mask %04h", extrinsic_writes,
                          ext_decoder_b_address, ext_decoder_b_write_mask));
        end
        extrinsic_writes++;
      end
      if (ext_decoder_a_enable && extrinsic_writes >= INFO) begin
        int step;
        step = (extrinsic_reads < INFO) ? extrinsic_reads : 2 * INFO - 1 - extrinsic_reads;
        check(ext_decoder_a_address == 8'(interleaved(step)),
              $sformatf("code 2 extrinsic read %0d of step %0d at address %0d", extrinsic_reads, step,
                        ext_decoder_a_address));
        extrinsic_reads++;
      end
    end
  end

  // Load the memories through the bench bundles
  task automatic load_memories(input bit keep_extrinsic);
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      llr_load_enable <= 1'b1;
      llr_load_address <= 8'(word);
      llr_load_write_data <= vectors[LLR_BASE + word][31:0];
    end
    @(negedge clk);
    llr_load_enable <= 1'b0;
    llr_load_address <= '0;
    llr_load_write_data <= '0;
    for (int word = 0; word < INFO && !keep_extrinsic; word++) begin
      ext_load_enable <= 1'b1;
      ext_load_write <= 1'b1;
      ext_load_address <= 8'(word);
      ext_load_write_data <= vectors[INPUT_BASE + word][15:0];
      @(negedge clk);
    end
    ext_load_enable <= 1'b0;
    ext_load_write <= 1'b0;
    ext_load_address <= '0;
    ext_load_write_data <= '0;
    @(negedge clk);
  endtask

  // Read the extrinsic memory back through port A. The data of a request
  // made in one loop pass is seen at the end of the next pass.
  task automatic check_extrinsic(input string name);
    int mismatches = 0;
    for (int word = 0; word <= INFO; word++) begin
      ext_load_enable <= word < INFO;
      ext_load_address <= (word < INFO) ? 8'(word) : 8'd0;
      @(negedge clk);
      if (word >= 1) begin
        if (ext_a_read_data !== vectors[OUTPUT_BASE + word - 1][15:0]) begin
          mismatches++;
          check(0, $sformatf("%s: extrinsic word %0d is %04h, expected %04h", name, word - 1,
                             ext_a_read_data, vectors[OUTPUT_BASE + word - 1][15:0]));
        end else begin
          check(1, "");
        end
      end
    end
    ext_load_enable <= 1'b0;
    ext_load_address <= '0;
    @(negedge clk);
    $display("siso_decoder_tb: %s: %0d extrinsic words differ", name, mismatches);
  endtask

  // Read the held decisions of every trellis word
  task automatic check_held(input string name);
    int mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      decision_index = 8'(word);
      #1;
      if (held_decisions !== vectors[HELD_BASE + word][2:0]) begin
        mismatches++;
        check(0, $sformatf("%s: held decisions of word %0d are %03b, expected %03b", name, word,
                           held_decisions, vectors[HELD_BASE + word][2:0]));
      end else begin
        check(1, "");
      end
    end

    // Check that an index past the last word reads zeros
    for (int word = WORDS; word < 256; word++) begin
      @(negedge clk);
      decision_index = 8'(word);
      #1;
      check(held_decisions === 3'b000, $sformatf("%s: held decisions at index %0d are %03b, expected 000", name,
                                                 word, held_decisions));
    end
    $display("siso_decoder_tb: %s: %0d held decision words differ", name, mismatches);
  endtask

  // Run one decoder pass case
  task automatic run_case(input string name);
    string path;
    int    file;
    int    waited;
    logic [63:0] flags;

    path = {directory, "/siso_", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "siso_decoder_tb: cannot open %s", path);
    end
    $fclose(file);
    vectors[CASE_LINES - 1] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[CASE_LINES - 1])) begin
      $fatal(1, "siso_decoder_tb: %s is short", path);
    end
    flags = vectors[0];

    load_memories((flags & KEEP_EXTRINSIC) != 0);
    repeat ($urandom_range(0, 5)) @(negedge clk);

    first_iteration <= (flags & FIRST_ITERATION) != 0;
    decoder_start <= 1'b1;
    @(negedge clk);
    decoder_start <= 1'b0;
    waited = 0;
    @(negedge clk);
    while (!decoder_done && waited < 2 * PASS_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check(decoder_done, $sformatf("%s: no decoder_done", name));
    @(negedge clk);
    check(!decoder_done, $sformatf("%s: decoder_done longer than a cycle", name));
    @(negedge clk);
    check(done_cycle - start_cycle == PASS_CYCLES,
          $sformatf("%s: pass took %0d cycles, expected %0d", name, done_cycle - start_cycle, PASS_CYCLES));
    check(metric_writes == 2 * STEPS, $sformatf("%s: %0d metric writes", name, metric_writes));
    check(extrinsic_writes == EXTRINSIC_WRITES, $sformatf("%s: %0d extrinsic writes", name, extrinsic_writes));
    $display("siso_decoder_tb: %s: pass of %0d cycles, %0d metric and %0d extrinsic writes",
             name, done_cycle - start_cycle, metric_writes, extrinsic_writes);
    check_extrinsic(name);
    check_held(name);
  endtask

  initial begin
    string list_path;
    string line;
    int    list;
    int    cases;

    cases = 0;
    void'($value$plusargs("directory=%s", directory));
    list_path = {directory, "/siso_cases.txt"};
    list = $fopen(list_path, "r");
    if (list == 0) begin
      $fatal(1, "siso_decoder_tb: cannot open %s", list_path);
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
      $display("siso_decoder_tb: case %s", name);
      run_case(name);
      cases++;
    end
    $fclose(list);

    check(cases > 0, "no cases in the list");
    $display("siso_decoder_tb: %0d cases, %0d checks, %0d failures", cases, checks, failures);
    if (failures == 0) begin
      $display("siso_decoder_tb: PASS");
    end else begin
      $error("siso_decoder_tb: FAIL");
    end
    $finish;
  end

endmodule
