// driftwood_demod top-level testbench

`timescale 1ns/1ps

module driftwood_demod_tb;

  localparam int BEATS_PER_SYMBOL = 49;
  localparam int BEATS_PER_FRAME = 4704;
  localparam int WORDS_PER_FRAME = 7;
  localparam int CASE_FRAMES = 8;
  localparam longint LATENCY_LIMIT = 40000;
  localparam longint INTERVAL_LIMIT = 47916;
  localparam int ERROR_COUNT_MAX = 65535;
  localparam longint LATENCY_TOLERANCE = 4;
  localparam longint FRAME_TIMEOUT = 50000;
  localparam int BEAT_TIMEOUT = 150000;
  localparam int REGISTER_TIMEOUT = 400;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_LAST_LATENCY = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4457_0100;

  localparam int EAST_READY = 0;
  localparam int EAST_RANDOM = 1;
  localparam int EAST_STALLED = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        west_valid;
  logic        west_ready;
  logic [63:0] west_data;
  logic [1:0]  west_kind;
  logic        west_first;
  logic        east_valid;
  logic        east_ready;
  logic [31:0] east_data;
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
  logic [7:0]  scan_out;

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
    .east_data  (east_data),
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
    .scan_out   (scan_out)
  );

  tb_port_checker port_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .west_valid (west_valid),
    .west_ready (west_ready),
    .west_data  (west_data),
    .west_kind  (west_kind),
    .west_first (west_first),
    .east_valid (east_valid),
    .east_ready (east_ready),
    .east_data  (east_data),
    .east_last  (east_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_rdata  (reg_rdata)
  );

  // Clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk away from the clk edges, because the two clocks are asynchronous
  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end

  string test_name;
  longint cycle;
  longint watchdog_limit;
  logic [31:0] random_state;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %t, cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("%t, cycle %0d, %s: %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [31:0] random_word();
    logic [15:0] high;
    logic [15:0] low;
    high = 16'(random_below(65536));
    low = 16'(random_below(65536));
    return {high, low};
  endfunction

  always @(posedge clk) begin
    if (cycle >= watchdog_limit)
      fail($sformatf("watchdog expired after %0d cycles", cycle));
  end

  // Test cases from the model
  logic [67:0] beat_memory [CASE_FRAMES * BEATS_PER_FRAME];
  logic [32:0] word_memory [CASE_FRAMES * WORDS_PER_FRAME];

  function automatic int expected_kind(input int position);
    int offset;
    offset = position % BEATS_PER_SYMBOL;
    return (offset == 0) ? 0 : 1 + (offset - 1) / 16;
  endfunction

  string case_name;
  int case_frames;

  // Load a case and check its format against the frame order
  task automatic load_case(input string name, input int frames_needed, input string expected_file = "expected.hex");
    string beat_file;
    string word_file;
    int beats;
    int words;
    int frames;

    beat_file = {"tests/cases/", name, "/beats.hex"};
    word_file = {"tests/cases/", name, "/", expected_file};

    // Mark every entry so that a short or missing file shows
    foreach (beat_memory[i])
      beat_memory[i] = {1'b1, 67'd0};
    foreach (word_memory[i])
      word_memory[i] = {1'b1, 32'd0};
    $readmemh(beat_file, beat_memory);
    $readmemh(word_file, word_memory);

    beats = 0;
    while (beats < CASE_FRAMES * BEATS_PER_FRAME && beat_memory[beats][67] == 1'b0)
      beats++;
    words = 0;
    while (words < CASE_FRAMES * WORDS_PER_FRAME && word_memory[words][32] == 1'b0)
      words++;
    frames = beats / BEATS_PER_FRAME;
    if (beats == 0 || beats % BEATS_PER_FRAME != 0)
      fail($sformatf("%s holds %0d beats, not whole frames of %0d", beat_file, beats, BEATS_PER_FRAME));
    if (words != frames * WORDS_PER_FRAME)
      fail($sformatf("%s holds %0d words for %0d frames", word_file, words, frames));
    if (frames < frames_needed)
      fail($sformatf("case %s has %0d frames, the test needs %0d", name, frames, frames_needed));

    for (int index = 0; index < beats; index++) begin
      int position;
      position = index % BEATS_PER_FRAME;
      if ($isunknown(beat_memory[index]) || beat_memory[index][66] != (position == 0)
          || int'(beat_memory[index][65:64]) != expected_kind(position))
        fail($sformatf("%s line %0d breaks the beat order", beat_file, index + 1));
    end
    for (int frame = 0; frame < frames; frame++) begin
      if (word_memory[frame * WORDS_PER_FRAME + 6][31:28] != 4'd0)
        fail($sformatf("%s frame %0d has bits set above bit 219", word_file, frame));
    end
    case_name = name;
    case_frames = frames;
    note($sformatf("case %s loaded, %0d frames, words from %s", name, frames, expected_file));
  endtask

  // West source
  // Drive every input on a falling edge and sample on the rising edge. A value that a task
  // assigns on a rising edge reaches the design's flops on that same edge in Verilator.
  int west_tag;
  int west_gap_percent;
  bit west_abort;
  bit west_sending;

  // Offer a beat on a falling edge and wait for the rising edge that takes it
  task automatic offer_beat(input logic [67:0] beat, input int tag, output bit taken);
    int waited;

    @(negedge clk);
    while (west_gap_percent > 0 && random_below(100) < west_gap_percent) begin
      west_valid = 1'b0;
      @(negedge clk);
    end
    west_valid = 1'b1;
    west_data = beat[63:0];
    west_kind = beat[65:64];
    west_first = beat[66];
    west_tag = tag;

    waited = 0;
    taken = 1'b0;
    while (!taken && !west_abort) begin
      @(posedge clk);
      taken = west_ready === 1'b1 && rst_n === 1'b1;
      waited++;
      if (waited > BEAT_TIMEOUT)
        fail($sformatf("west beat %0d not taken in %0d cycles", tag, BEAT_TIMEOUT));
    end
  endtask

  task automatic west_idle();
    @(negedge clk);
    west_valid = 1'b0;
    west_tag = -1;
  endtask

  task automatic send_frames(input int first_frame, input int frames, input int beats_last = BEATS_PER_FRAME);
    bit taken;
    west_sending = 1'b1;
    for (int frame = first_frame; frame < first_frame + frames; frame++) begin
      int beats;
      beats = (frame == first_frame + frames - 1) ? beats_last : BEATS_PER_FRAME;
      for (int position = 0; position < beats; position++) begin
        offer_beat(beat_memory[frame * BEATS_PER_FRAME + position], frame * BEATS_PER_FRAME + position, taken);
        if (!taken) begin
          west_idle();
          west_sending = 1'b0;
          return;
        end
      end
    end
    west_idle();
    west_sending = 1'b0;
  endtask

  // Send beats that belong to no case frame
  task automatic send_stray_beats(input bit first, input logic [1:0] kind, input int beats);
    bit taken;
    for (int beat = 0; beat < beats; beat++)
      offer_beat({1'b0, first, kind, beat_memory[1][63:0]}, -1, taken);
    west_idle();
  endtask

  // East sink
  int east_mode;
  int east_burst;

  always @(negedge clk) begin
    case (east_mode)
      EAST_READY:
        east_ready = 1'b1;
      EAST_STALLED:
        east_ready = 1'b0;
      default: begin
        if (east_burst > 0) begin
          east_burst--;
          east_ready = 1'b0;
        end else if (random_below(100) < 2) begin
          east_burst = 20 + random_below(300);
          east_ready = 1'b0;
        end else begin
          east_ready = random_below(100) < 60;
        end
      end
    endcase
  end

  // Reference view of the core
  bit frame_open;
  int frame_position;
  int frame_base;
  bit frame_matches;
  longint frame_start;
  int beats_taken;
  int frames_taken;
  int expected_errors;
  bit expected_west_error;
  int frame_count;
  longint last_latency;
  int taken_frame [$];
  int taken_judged_from [$];
  longint taken_start [$];
  longint frame_starts [$];
  longint frame_latencies [$];
  int east_word;
  int frames_done;
  bit latency_limited;

  // Frames taken in test mode are decoded from other data, and their first
  // words may be left unjudged. The test then judges those words itself.
  int expected_override;
  int words_unjudged;
  logic [31:0] unjudged_words [$];

  function automatic void count_error(input string reason);
    if (expected_errors < ERROR_COUNT_MAX)
      expected_errors++;
    expected_west_error = 1'b1;
    if (expected_errors <= 10 || expected_errors % 16384 == 0)
      note($sformatf("beat order error %0d: %s", expected_errors, reason));
  endfunction

  function automatic void take_beat();
    beats_taken++;
    if (west_first) begin
      if (west_kind != 2'd0) begin
        count_error("west_first on a chip beat");
        frame_open = 1'b0;
      end else begin
        if (frame_open)
          count_error("new frame in mid-frame");
        frame_open = 1'b1;
        frame_position = 1;
        frame_base = west_tag;
        frame_matches = west_tag >= 0 && west_tag % BEATS_PER_FRAME == 0;
        frame_start = cycle;
      end
    end else if (!frame_open) begin
      count_error("no frame in progress");
    end else if (int'(west_kind) != expected_kind(frame_position)) begin
      count_error($sformatf("kind %0d at beat %0d", west_kind, frame_position));
      frame_open = 1'b0;
    end else begin
      if (west_tag != frame_base + frame_position)
        frame_matches = 1'b0;
      frame_position++;
      if (frame_position == BEATS_PER_FRAME) begin
        frame_open = 1'b0;
        if (!frame_matches)
          fail("a frame that matches no case frame was taken");
        taken_frame.push_back(expected_override >= 0 ? expected_override : frame_base / BEATS_PER_FRAME);
        taken_judged_from.push_back(words_unjudged);
        taken_start.push_back(frame_start);
        frame_starts.push_back(frame_start);
        frames_taken++;
        note($sformatf("case frame %0d taken, first beat at cycle %0d", frame_base / BEATS_PER_FRAME, frame_start));
        if (expected_override >= 0)
          note($sformatf("its words must be those of case frame %0d", expected_override));
      end
    end
  endfunction

  function automatic void take_word();
    int frame;
    logic [31:0] expected;
    longint latency;
    int judged_from;

    if (taken_frame.size() == 0) begin
      fail($sformatf("east word %h sent with no frame taken", east_data));
      return;
    end
    frame = taken_frame[0];
    expected = word_memory[frame * WORDS_PER_FRAME + east_word][31:0];
    if (east_word < taken_judged_from[0])
      unjudged_words.push_back(east_data);
    else if (east_data !== expected)
      fail($sformatf("case %s frame %0d word %0d is %h, expected %h", case_name, frame, east_word, east_data, expected));
    if (east_last !== (east_word == WORDS_PER_FRAME - 1))
      fail($sformatf("east_last is %b on word %0d of case frame %0d", east_last, east_word, frame));

    if (east_word < WORDS_PER_FRAME - 1) begin
      east_word++;
      return;
    end

    latency = cycle - taken_start[0];
    judged_from = taken_judged_from[0];
    void'(taken_frame.pop_front());
    void'(taken_judged_from.pop_front());
    void'(taken_start.pop_front());
    east_word = 0;
    frames_done++;
    frame_count = (frame_count + 1) % 65536;
    last_latency = latency;
    frame_latencies.push_back(latency);
    if (judged_from > 0)
      note($sformatf("case frame %0d words %0d to 6 bit-exact, latency %0d cycles", frame, judged_from, latency));
    else
      note($sformatf("case frame %0d decoded bit-exact, latency %0d cycles", frame, latency));
    if (latency_limited && latency > LATENCY_LIMIT)
      fail($sformatf("frame latency %0d cycles is over %0d", latency, LATENCY_LIMIT));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open = 1'b0;
      expected_errors = 0;
      expected_west_error = 1'b0;
      frame_count = 0;
      last_latency = 0;
      taken_frame.delete();
      taken_judged_from.delete();
      taken_start.delete();
      east_word = 0;
    end else begin
      if (west_valid === 1'b1 && west_ready === 1'b1)
        take_beat();
      if (east_valid === 1'b1 && east_ready === 1'b1)
        take_word();
    end
  end

  // Register port master
  task automatic register_begin(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'd0;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack not %b for address %h in %0d reg_clk cycles", level, reg_addr, REGISTER_TIMEOUT));
    end while (reg_ack !== level);
  endtask

  task automatic register_finish(output logic [31:0] read_data);
    wait_ack(1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] read_data);
    @(negedge reg_clk);
    register_begin(1'b0, address, 32'd0);
    register_finish(read_data);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge reg_clk);
    register_begin(1'b1, address, data);
    register_finish(unused);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (address %h) reads %h, expected %h", name, address, value, expected));
  endtask

  // Compare LAST_LATENCY with the measured latency
  task automatic expect_last_latency();
    logic [31:0] value;
    longint difference;
    register_read(ADDRESS_LAST_LATENCY, value);
    difference = longint'(value) - last_latency;
    if (value[31:16] != 16'd0 || difference > LATENCY_TOLERANCE || difference < -LATENCY_TOLERANCE)
      fail($sformatf("LAST_LATENCY reads %0d, measured %0d cycles", value, last_latency));
    note($sformatf("LAST_LATENCY %0d, measured %0d", value, last_latency));
  endtask

  // Register traffic while the core is busy
  bit traffic_stop;
  bit traffic_running;

  task automatic register_traffic();
    logic [31:0] value;
    logic [31:0] pattern;
    int low;
    int accesses;

    traffic_running = 1'b1;
    accesses = 0;
    while (!traffic_stop) begin
      case (random_below(4))
        0: begin
          pattern = random_word();
          register_write(ADDRESS_SCRATCH, pattern);
          register_expect(ADDRESS_SCRATCH, pattern, "SCRATCH");
        end
        1: begin
          low = frame_count;
          register_read(ADDRESS_FRAME_COUNT, value);
          if (value < low || value > frame_count)
            fail($sformatf("FRAME_COUNT reads %0d, frames done went from %0d to %0d", value, low, frame_count));
        end
        2: begin
          register_read(ADDRESS_STATUS, value);
          if (value[31:2] != 30'd0)
            fail($sformatf("STATUS reads %h", value));
        end
        default:
          register_expect(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT");
      endcase
      accesses++;
    end
    note($sformatf("%0d register accesses met the running core", accesses));
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge reg_clk);
    traffic_stop = 1'b0;
  endtask

  // Waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_frames_done(input int frames, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (frames_done < frames) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("%0d of %0d frames out after %0d cycles", frames_done, frames, limit));
    end
  endtask

  task automatic wait_frames_taken(input int frames, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (frames_taken < frames) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("%0d of %0d frames taken after %0d cycles", frames_taken, frames, limit));
    end
  endtask

  task automatic wait_beats_taken(input int beats);
    while (beats_taken < beats)
      @(posedge clk);
  endtask

  task automatic wait_west_idle();
    while (west_sending)
      @(posedge clk);
  endtask

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    repeat (3) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    note("both resets released");
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    west_abort = 1'b1;
    rst_n = 1'b0;
    #0.01;
    note("rst_n asserted");
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_west_idle();
    west_abort = 1'b0;
    note("rst_n released");
  endtask

  // Inject one stray beat and let the error reach the registers
  task automatic inject_error(input bit first, input logic [1:0] kind);
    send_stray_beats(first, kind, 1);
    wait_cycles(10);
  endtask

  task automatic expect_errors();
    register_expect(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT");
    register_expect(ADDRESS_STATUS, {30'd0, expected_west_error, 1'b0}, "STATUS");
  endtask

  task automatic clear_west_error();
    register_write(ADDRESS_STATUS, 32'h0000_0002);
    expected_west_error = 1'b0;
  endtask

  // Tests
  task automatic run_workload();
    longint interval;
    longint worst_interval;
    longint worst_latency;

    load_case("workload", 4);
    watchdog_limit = 220000;
    reset_both();
    fork
      send_frames(0, 4);
    join_none
    wait_frames_done(4, 210000);

    worst_interval = 0;
    for (int frame = 1; frame < 4; frame++) begin
      interval = frame_starts[frame] - frame_starts[frame - 1];
      if (interval > worst_interval)
        worst_interval = interval;
    end
    worst_latency = 0;
    foreach (frame_latencies[frame]) begin
      if (frame_latencies[frame] > worst_latency)
        worst_latency = frame_latencies[frame];
    end
    if (worst_interval > INTERVAL_LIMIT)
      fail($sformatf("frame interval %0d cycles is over %0d", worst_interval, INTERVAL_LIMIT));

    register_expect(ADDRESS_FRAME_COUNT, 4, "FRAME_COUNT");
    register_expect(ADDRESS_ERROR_COUNT, 0, "ERROR_COUNT");
    expect_last_latency();

    $display("FIGURE frame_latency_cycles %0d", worst_latency);
    $display("FIGURE frame_interval_cycles %0d", worst_interval);
  endtask

  task automatic run_backpressure();
    load_case("workload", 2);
    watchdog_limit = 200000;
    latency_limited = 1'b0;
    reset_both();
    west_gap_percent = 35;
    east_mode = EAST_RANDOM;
    fork
      register_traffic();
      send_frames(0, 2);
    join_none
    wait_frames_done(2, 190000);
    stop_traffic();
    east_mode = EAST_READY;
  endtask

  task automatic run_east_stall();
    longint waited;

    load_case("workload", 2);
    watchdog_limit = 150000;
    latency_limited = 1'b0;
    east_mode = EAST_STALLED;
    reset_both();
    fork
      send_frames(0, 2);
    join_none

    // Stall the first word for longer than a frame
    waited = 0;
    while (east_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2 * LATENCY_LIMIT)
        fail("no east word offered");
    end
    note("first word offered, east_ready held low");
    wait_cycles(32000);
    if (frames_taken != 2)
      fail($sformatf("%0d frames taken during the stall, expected 2", frames_taken));
    if (frames_done != 0)
      fail("a word was transferred during the stall");
    note("stall over, east_ready high");
    east_mode = EAST_READY;
    wait_frames_done(2, FRAME_TIMEOUT);
  endtask

  // Play every frame of a case back to back at full rate, east_ready high
  task automatic play_case(input string name, input string expected_file);
    int done_before;

    load_case(name, 1, expected_file);
    watchdog_limit = cycle + FRAME_TIMEOUT * (longint'(case_frames) + 1);
    reset_both();
    done_before = frames_done;
    fork
      send_frames(0, case_frames);
    join_none
    wait_frames_done(done_before + case_frames, FRAME_TIMEOUT * longint'(case_frames));
    note($sformatf("case %s played, %0d frames", name, case_frames));
  endtask

  // Play the cases named by +case, separated by commas
  task automatic run_case_player();
    string names;
    string expected_file;
    int start;

    if (!$value$plusargs("case=%s", names))
      fail("+test=case needs +case=NAME");
    if (!$value$plusargs("expected=%s", expected_file))
      expected_file = "expected.hex";
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (index == start)
          fail($sformatf("empty case name in +case=%s", names));

        // Reset for the next case on a falling edge, as every input is driven
        if (start > 0)
          @(negedge clk);
        play_case(names.substr(start, index - 1), expected_file);
        start = index + 1;
      end
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;

    load_case("workload", 2);
    watchdog_limit = 90000;
    reset_both();
    register_write(ADDRESS_SCRATCH, 32'h1234_5678);
    inject_error(1'b0, 2'd1);
    expect_errors();

    // Reset the core during a core read in mid-frame
    fork
      send_frames(0, 1);
    join_none
    wait_beats_taken(beats_taken + 1500);
    @(negedge reg_clk);
    register_begin(1'b0, ADDRESS_ERROR_COUNT, 32'd0);
    repeat (2) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("core read acknowledged before the crossing could carry it");
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    register_finish(value);
    if (value !== 32'd0)
      fail($sformatf("interrupted ERROR_COUNT read returned %h, not its reset value", value));
    note("interrupted core read completed with the value after reset");
    register_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH after a core reset");

    // Reset the core while a frame decodes and a core read is acknowledged
    fork
      send_frames(0, 1);
    join_none
    wait_frames_taken(1, 20000);
    wait_cycles(6000);
    @(negedge reg_clk);
    register_begin(1'b0, ADDRESS_FRAME_COUNT, 32'd0);
    wait_ack(1'b1);
    if (reg_rdata !== 32'd0)
      fail($sformatf("FRAME_COUNT reads %h during the first frame", reg_rdata));
    assert_core_reset();
    if (reg_ack !== 1'b0)
      fail("reg_ack of a FRAME_COUNT read still high as rst_n falls");
    note("reg_ack of the FRAME_COUNT read fell with rst_n");
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    register_expect(ADDRESS_ID, ID_VALUE, "ID during a core reset");
    register_write(ADDRESS_SCRATCH, 32'h0bad_f00d);
    register_expect(ADDRESS_SCRATCH, 32'h0bad_f00d, "SCRATCH during a core reset");

    // Access the core in the first cycle after its reset
    @(negedge clk);
    rst_n = 1'b1;
    register_begin(1'b0, ADDRESS_CONTROL, 32'd0);
    west_abort = 1'b0;
    note("rst_n released with a CONTROL read");
    register_finish(value);
    if (value !== 32'd1)
      fail($sformatf("CONTROL read right after the core reset returned %h", value));
    register_expect(ADDRESS_STATUS, 32'd0, "STATUS after a core reset");
    register_expect(ADDRESS_FRAME_COUNT, 32'd0, "FRAME_COUNT after a core reset");
    register_expect(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT after a core reset");
    register_expect(ADDRESS_LAST_LATENCY, 32'd0, "LAST_LATENCY after a core reset");

    // Decode the next frame
    fork
      send_frames(1, 1);
    join_none
    wait_frames_done(1, FRAME_TIMEOUT);
    register_expect(ADDRESS_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    expect_last_latency();

    // Hold reg_req through a core reset that takes back a write's acknowledge
    // The port carries the write out again once the core is ready, so
    // CONTROL.enable is 0 after the reset and the west side stays shut.
    @(negedge reg_clk);
    register_begin(1'b1, ADDRESS_CONTROL, 32'd0);
    wait_ack(1'b1);
    assert_core_reset();
    if (reg_ack !== 1'b0)
      fail("reg_ack of a CONTROL write still high as rst_n falls");
    wait_cycles(20);
    release_core_reset();
    wait_ack(1'b1);
    note("CONTROL write acknowledged again after the core reset");
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    register_expect(ADDRESS_CONTROL, 32'd0, "CONTROL after the repeated write");
    repeat (200) begin
      @(posedge clk);
      if (west_ready !== 1'b0)
        fail("west_ready high after CONTROL.enable was written 0 again");
    end
    register_write(ADDRESS_CONTROL, 32'd1);
    wait_west_ready(1'b1);
  endtask

  task automatic run_port_reset();
    logic [31:0] value;
    longint difference;

    load_case("workload", 2);
    watchdog_limit = 130000;
    reset_both();
    register_write(ADDRESS_SCRATCH, 32'hcafe_0001);
    register_expect(ADDRESS_SCRATCH, 32'hcafe_0001, "SCRATCH");
    fork
      send_frames(0, 2);
    join_none
    wait_frames_taken(1, 20000);

    // Abandon a core write by a port reset in mid-frame
    wait_cycles(8000);
    @(negedge reg_clk);
    register_begin(1'b1, ADDRESS_CONTROL, 32'd0);
    repeat (2) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("core write acknowledged before the crossing could carry it");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    note("reg_rst_n asserted during a CONTROL write");
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_begin(1'b1, ADDRESS_CONTROL, 32'd1);
    note("reg_rst_n released with a CONTROL write");
    register_finish(value);
    register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL after the abandoned write");
    register_expect(ADDRESS_SCRATCH, 32'd0, "SCRATCH after a port reset");

    // Abandon a local write by a port reset
    wait_cycles(6000);
    @(negedge reg_clk);
    register_begin(1'b1, ADDRESS_SCRATCH, 32'h5555_aaaa);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    note("reg_rst_n asserted during a SCRATCH write");
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_begin(1'b0, ADDRESS_SCRATCH, 32'd0);
    note("reg_rst_n released with a SCRATCH read");
    register_finish(value);
    if (value !== 32'd0)
      fail($sformatf("SCRATCH reads %h after the abandoned write", value));
    register_expect(ADDRESS_ID, ID_VALUE, "ID");

    // Compare the disturbed frame with the next one
    wait_frames_done(2, 2 * FRAME_TIMEOUT);
    difference = frame_latencies[0] - frame_latencies[1];
    if (difference > LATENCY_TOLERANCE || difference < -LATENCY_TOLERANCE)
      fail($sformatf("frame latency %0d with port resets, %0d without", frame_latencies[0], frame_latencies[1]));
    register_expect(ADDRESS_FRAME_COUNT, 32'd2, "FRAME_COUNT");
  endtask

  task automatic run_registers();
    logic [31:0] patterns [5];
    int beats_before;

    load_case("workload", 3);
    watchdog_limit = 200000;
    reset_both();

    // Local registers
    register_expect(ADDRESS_ID, ID_VALUE, "ID");
    register_write(ADDRESS_ID, 32'd0);
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    patterns = '{32'ha5a5_5a5a, 32'hffff_ffff, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000};
    foreach (patterns[index]) begin
      register_write(ADDRESS_SCRATCH, patterns[index]);
      register_expect(ADDRESS_SCRATCH, patterns[index], "SCRATCH");
    end
    register_expect(8'h0f, 32'd0, "unassigned local address");
    register_write(8'h0f, 32'hffff_ffff);
    register_expect(8'h0f, 32'd0, "unassigned local address after a write");
    register_expect(ADDRESS_SCRATCH, 32'd0, "SCRATCH after an unassigned write");
    note("local registers checked");

    // Core registers after reset
    register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL");
    register_expect(ADDRESS_STATUS, 32'd0, "STATUS");
    register_expect(ADDRESS_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    register_expect(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT");
    register_expect(ADDRESS_LAST_LATENCY, 32'd0, "LAST_LATENCY");
    register_write(ADDRESS_FRAME_COUNT, 32'hffff_ffff);
    register_write(ADDRESS_ERROR_COUNT, 32'hffff_ffff);
    register_write(ADDRESS_LAST_LATENCY, 32'hffff_ffff);
    register_expect(ADDRESS_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    register_expect(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT after a write");
    register_expect(ADDRESS_LAST_LATENCY, 32'd0, "LAST_LATENCY after a write");
    register_expect(8'h15, 32'd0, "unassigned core address");
    register_write(8'hff, 32'hffff_ffff);
    register_expect(8'hff, 32'd0, "unassigned core address after a write");
    note("core registers after reset checked");

    // Clear STATUS.west_error by writing 1
    inject_error(1'b0, 2'd2);
    expect_errors();
    register_write(ADDRESS_STATUS, 32'hffff_fffd);
    register_expect(ADDRESS_STATUS, 32'h0000_0002, "STATUS after writing 0 to west_error");
    clear_west_error();
    expect_errors();
    note("STATUS.west_error cleared");

    // Hold off a frame with CONTROL.enable at 0
    register_write(ADDRESS_CONTROL, 32'hffff_fffe);
    register_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");
    beats_before = beats_taken;
    fork
      send_frames(0, 3);
    join_none
    repeat (1000) begin
      @(posedge clk);
      if (west_ready !== 1'b0)
        fail("west_ready high with CONTROL.enable at 0");
    end
    if (beats_taken != beats_before)
      fail("a beat was taken with CONTROL.enable at 0");
    register_write(ADDRESS_CONTROL, 32'hffff_ffff);
    register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL");
    note("frame held off until CONTROL.enable was set");

    // Access the registers while the core is busy
    fork
      register_traffic();
    join_none
    wait_frames_taken(1, 20000);
    wait_cycles(8000);
    stop_traffic();
    register_expect(ADDRESS_STATUS, 32'd1, "STATUS while a frame decodes");
    wait_frames_done(1, FRAME_TIMEOUT);
    register_expect(ADDRESS_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    expect_last_latency();

    // Stop the next frame with CONTROL.enable at 0
    wait_frames_taken(2, 10000);
    wait_cycles(6000);
    register_write(ADDRESS_CONTROL, 32'd0);
    wait_frames_done(2, FRAME_TIMEOUT);
    beats_before = beats_taken;
    repeat (3000) begin
      @(posedge clk);
      if (west_ready !== 1'b0)
        fail("west_ready high with CONTROL.enable at 0 and no frame in progress");
    end
    if (beats_taken != beats_before || frames_taken != 2)
      fail("a frame was taken with CONTROL.enable at 0");
    register_expect(ADDRESS_STATUS, 32'd0, "STATUS with no frame");
    register_expect(ADDRESS_FRAME_COUNT, 32'd2, "FRAME_COUNT");
    expect_last_latency();
    note("taken frame completed and the next one held off");

    register_write(ADDRESS_CONTROL, 32'd1);
    wait_frames_done(3, FRAME_TIMEOUT);
    register_expect(ADDRESS_FRAME_COUNT, 32'd3, "FRAME_COUNT");
    register_expect(ADDRESS_ERROR_COUNT, 32'd1, "ERROR_COUNT");
    expect_last_latency();
  endtask

  task automatic run_protocol();
    load_case("workload", 1);
    watchdog_limit = 150000;
    reset_both();

    // Chip beat with no frame in progress
    inject_error(1'b0, 2'd1);
    expect_errors();
    clear_west_error();

    // west_first on a chip beat
    inject_error(1'b1, 2'd3);
    expect_errors();
    clear_west_error();

    // Finger 2 where finger 1 is expected
    send_frames(0, 1, 17);
    inject_error(1'b0, 2'd3);
    expect_errors();

    // Estimate beat in mid-symbol
    send_frames(0, 1, 30);
    inject_error(1'b0, 2'd0);
    expect_errors();

    // Chip beat where the next estimate is expected
    send_frames(0, 1, 2 * BEATS_PER_SYMBOL);
    inject_error(1'b0, 2'd1);
    expect_errors();
    clear_west_error();
    expect_errors();

    // Restart a frame in mid-frame and decode it
    send_frames(0, 1, 2000);
    fork
      send_frames(0, 1);
    join_none
    wait_frames_taken(1, 10000);
    register_expect(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT");
    register_expect(ADDRESS_STATUS, 32'h0000_0003, "STATUS while a frame decodes");
    wait_frames_done(1, FRAME_TIMEOUT);
    register_expect(ADDRESS_FRAME_COUNT, 32'd1, "FRAME_COUNT");

    // Saturate ERROR_COUNT
    note($sformatf("sending %0d stray beats", ERROR_COUNT_MAX + 4));
    send_stray_beats(1'b0, 2'd2, ERROR_COUNT_MAX + 4);
    wait_cycles(10);
    expect_errors();
  endtask

  // Lower reg_req at each point after a core reset took back a CONTROL read's
  // acknowledge, then read ID
  task automatic run_reset_window();
    logic [31:0] value;

    load_case("workload", 1);
    watchdog_limit = 100000;
    reset_both();
    for (int delay = 0; delay <= 20; delay++) begin
      @(negedge reg_clk);
      register_begin(1'b0, ADDRESS_CONTROL, 32'd0);
      wait_ack(1'b1);
      assert_core_reset();
      wait_cycles(20);
      release_core_reset();

      // Lower reg_req unless the access was acknowledged again first
      repeat (delay) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1)
          break;
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      note($sformatf("reg_req lowered %0d reg_clk cycles after rst_n rose, reg_ack %b", delay, reg_ack));
      wait_ack(1'b0);

      register_read(ADDRESS_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h after reg_req fell %0d reg_clk cycles after rst_n rose", value, delay));
      wait_cycles(100);
    end
  endtask

  // Assert both resets, shift if asked, then release each alone and count
  // the edges to its first answer
  task automatic time_release(input int shift_cycles, output int core_edges, output int port_edges);
    logic [31:0] value;

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_cycles(8);

    // Shift random bits with both resets held
    // The resets must keep every flop that has one at its reset value, so
    // the port checker's reset rules judge the outputs meanwhile.
    if (shift_cycles > 0) begin
      @(negedge clk);
      scan_en = 1'b1;
      repeat (shift_cycles) begin
        @(negedge clk);
        scan_in = 8'(random_below(256));
      end
      scan_en = 1'b0;
      scan_in = '0;
      note($sformatf("%0d cycles shifted with both resets low", shift_cycles));
    end

    // Count clk edges from the release of rst_n to west_ready
    @(negedge clk);
    rst_n = 1'b1;
    core_edges = 0;
    do begin
      @(posedge clk);
      core_edges++;
      if (core_edges > 200)
        fail("west_ready not high 200 cycles after rst_n was released");
    end while (west_ready !== 1'b1);

    // Count reg_clk edges from the release of reg_rst_n to the acknowledge of an ID read
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_begin(1'b0, ADDRESS_ID, 32'd0);
    port_edges = 0;
    do begin
      @(posedge reg_clk);
      port_edges++;
      if (port_edges > 50)
        fail("ID read begun at the release of reg_rst_n not acknowledged in 50 cycles");
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h after the reset", value));
    note($sformatf("test_mode %b: west_ready after %0d clk edges, reg_ack after %0d reg_clk edges",
                   test_mode, core_edges, port_edges));
  endtask

  task automatic set_test_mode(input logic mode);
    @(negedge clk);
    test_mode = mode;
    note($sformatf("test_mode %b", mode));
  endtask

  task automatic wait_west_ready(input logic level);
    int waited;
    waited = 0;
    while (west_ready !== level) begin
      @(posedge clk);
      waited++;
      if (waited > 2 * LATENCY_LIMIT)
        fail($sformatf("west_ready not %b after %0d cycles", level, waited));
    end
  endtask

  task automatic wait_east_valid();
    int waited;
    waited = 0;
    while (east_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2 * LATENCY_LIMIT)
        fail($sformatf("no east word offered after %0d cycles", waited));
    end
  endtask

  task automatic run_test_mode();
    int core_functional;
    int port_functional;
    int core_test;
    int port_test;

    load_case("workload", 1);
    watchdog_limit = 200000;
    latency_limited = 1'b0;
    reset_both();

    // Compare the reset release with and without the synchronizers, in
    // capture and after a shift
    time_release(0, core_functional, port_functional);
    set_test_mode(1'b1);
    for (int shift = 0; shift < 2; shift++) begin
      time_release(shift * 1000, core_test, port_test);
      if (core_functional - core_test != 2)
        fail($sformatf("west_ready %0d clk edges after rst_n with test_mode high, %0d without",
                       core_test, core_functional));
      if (port_functional - port_test != 2)
        fail($sformatf("reg_ack %0d reg_clk edges after reg_rst_n with test_mode high, %0d without",
                       port_test, port_functional));
      register_expect(ADDRESS_CONTROL, 32'd1, "CONTROL in test mode");
      register_write(ADDRESS_SCRATCH, 32'h7e57_0000 + shift);
      register_expect(ADDRESS_SCRATCH, 32'h7e57_0000 + shift, "SCRATCH in test mode");
    end
    set_test_mode(1'b0);
    reset_both();

    // Hold the last decoder pass of frame 0 off the memories
    // test_mode rises as the west side reopens after the last front pass and
    // falls on the first east word. No extrinsic is written in between, so
    // words 2 to 6 show the fifth iteration's decisions, which are the
    // sixth's in this case, and word 0 is decided from one held read.
    words_unjudged = 2;
    fork
      send_frames(0, 1);
    join_none
    wait_frames_taken(1, 20000);
    words_unjudged = 0;
    wait_west_ready(1'b0);
    wait_west_ready(1'b1);
    set_test_mode(1'b1);
    wait_east_valid();
    set_test_mode(1'b0);
    wait_frames_done(1, FRAME_TIMEOUT);
    if (unjudged_words[0] !== 32'h0000_0000 && unjudged_words[0] !== 32'hffff_ffff)
      fail($sformatf("word 0 decided in test mode is %h, not one held bit", unjudged_words[0]));
    note($sformatf("word 0 decided in test mode is %h", unjudged_words[0]));

    // Load marginal frame 1 in test mode while frame 0 waits on the east side
    // Nothing is stored, so frame 1 decodes from frame 0's chips and estimates.
    // This case changes its words for any changed LLR, so one chip bank
    // written in test mode shows.
    load_case("marginal", 2);
    east_mode = EAST_STALLED;
    fork
      send_frames(0, 1);
    join_none
    wait_frames_taken(2, 20000);
    wait_east_valid();
    wait_cycles(300);
    set_test_mode(1'b1);
    expected_override = 0;
    send_frames(1, 1);
    expected_override = -1;
    set_test_mode(1'b0);
    if (frames_taken != 3 || frames_done != 1)
      fail($sformatf("%0d frames taken and %0d done after the load in test mode", frames_taken, frames_done));
    east_mode = EAST_READY;
    wait_frames_done(3, 2 * FRAME_TIMEOUT);

    // Decode the same frame in functional mode
    send_frames(1, 1);
    wait_frames_done(4, FRAME_TIMEOUT);
    register_expect(ADDRESS_FRAME_COUNT, 32'd4, "FRAME_COUNT");
    register_expect(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT");
  endtask

  // Test selection
  initial begin
    int seed;

    $timeformat(-9, 1, " ns", 0);
    cycle = 0;
    watchdog_limit = 200000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    west_valid = 1'b0;
    west_data = '0;
    west_kind = '0;
    west_first = 1'b0;
    west_tag = -1;
    west_gap_percent = 0;
    west_abort = 1'b0;
    west_sending = 1'b0;
    east_ready = 1'b0;
    east_mode = EAST_READY;
    east_burst = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    frame_open = 1'b0;
    frame_position = 0;
    frame_base = 0;
    frame_matches = 1'b0;
    frame_start = 0;
    beats_taken = 0;
    frames_taken = 0;
    expected_errors = 0;
    expected_west_error = 1'b0;
    frame_count = 0;
    last_latency = 0;
    east_word = 0;
    frames_done = 0;
    latency_limited = 1'b1;
    expected_override = -1;
    words_unjudged = 0;
    case_name = "";
    case_frames = 0;
    traffic_stop = 1'b0;
    traffic_running = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 32'd0)
      random_state = 32'h1;
    note($sformatf("seed %0d", seed));

    // Lower the resets after time 0, so that their falling edge clears a random start state
    #1;
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "east_stall":   run_east_stall();
      "case":         run_case_player();
      "core_reset":   run_core_reset();
      "port_reset":   run_port_reset();
      "registers":    run_registers();
      "protocol":     run_protocol();
      "test_mode":    run_test_mode();
      "reset_window": run_reset_window();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Look for stray words before passing
    wait_cycles(200);
    if (taken_frame.size() != 0 || east_word != 0)
      fail($sformatf("%0d taken frames not decoded", taken_frame.size()));
    note($sformatf("%0d frames decoded bit-exact", frames_done));
    $display("BENCH PASS");
    $finish;
  end

endmodule
