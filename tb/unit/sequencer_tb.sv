// Frame sequencer bench
module sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned FRAME_BEATS = 96 * 49;
  localparam int unsigned ITERATIONS = 6;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_LAST_LATENCY = 8'h14;

  typedef struct packed {
    logic        first;
    logic [1:0]  kind;
    logic [63:0] data;
  } beat_t;

  // Clocks and resets
  logic        clk;
  logic        reg_clk;
  logic        reset_n;

  // West and east ports
  logic        west_valid;
  logic        west_ready;
  logic [63:0] west_data;
  logic [1:0]  west_kind;
  logic        west_first;
  logic        east_valid;
  logic        east_ready;
  logic [31:0] east_data;
  logic        east_last;

  // Between the units
  logic        input_open;
  logic        frame_started;
  logic        frame_loaded;
  logic        beat_error;
  logic        front_start;
  logic        front_done;
  logic        decoder_start;
  logic        decoder_done;
  logic        encoder_start;
  logic        encoder_done;
  logic        first_iteration;
  logic        last_iteration;
  logic        front_phase;
  logic        decoder_phase;
  logic        encoder_phase;
  logic        last_word_sent;
  logic        front_clk;
  logic        decoder_clk;
  logic        encoder_clk;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic [8:0]  bank_write_enable;
  logic [8:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic        estimate_load_enable;
  logic        estimate_load_write;
  logic [7:0]  estimate_load_address;
  logic [63:0] estimate_load_write_data;

  // Register crossing, driven by the bench as the port
  logic        port_reset_n;
  logic        request_toggle;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        acknowledge_toggle;
  logic [31:0] access_read_data;
  logic        core_ready;

  int unsigned front_length;
  int unsigned decoder_length;
  int unsigned encoder_length;

  input_unit u_input (
    .clk                      (clk),
    .scan_en                  (1'b0),
    .reset_n                  (reset_n),
    .west_valid               (west_valid),
    .west_ready               (west_ready),
    .west_data                (west_data),
    .west_kind                (west_kind),
    .west_first               (west_first),
    .input_open               (input_open),
    .frame_loaded             (frame_loaded),
    .frame_started            (frame_started),
    .beat_error               (beat_error),
    .bank_write_enable        (bank_write_enable),
    .bank_write_address       (bank_write_address),
    .bank_write_data          (bank_write_data),
    .estimate_load_enable     (estimate_load_enable),
    .estimate_load_write      (estimate_load_write),
    .estimate_load_address    (estimate_load_address),
    .estimate_load_write_data (estimate_load_write_data)
  );

  frame_sequencer dut (
    .clk                (clk),
    .scan_en            (1'b0),
    .reset_n            (reset_n),
    .input_open         (input_open),
    .frame_started      (frame_started),
    .frame_loaded       (frame_loaded),
    .beat_error         (beat_error),
    .front_start        (front_start),
    .front_done         (front_done),
    .decoder_start      (decoder_start),
    .decoder_done       (decoder_done),
    .encoder_start      (encoder_start),
    .encoder_done       (encoder_done),
    .first_iteration    (first_iteration),
    .last_iteration     (last_iteration),
    .front_phase        (front_phase),
    .decoder_phase      (decoder_phase),
    .encoder_phase      (encoder_phase),
    .last_word_sent     (last_word_sent),
    .port_reset_n       (port_reset_n),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

  output_unit u_output (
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

  clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_phase),
    .scan_en   (1'b0),
    .gated_clk (front_clk)
  );

  clock_gate u_decoder_gate (
    .clk       (clk),
    .enable    (decoder_phase),
    .scan_en   (1'b0),
    .gated_clk (decoder_clk)
  );

  clock_gate u_encoder_gate (
    .clk       (clk),
    .enable    (encoder_phase),
    .scan_en   (1'b0),
    .gated_clk (encoder_clk)
  );

  sequencer_stub_pass u_front (
    .clk     (front_clk),
    .reset_n (reset_n),
    .start   (front_start),
    .length  (front_length),
    .done    (front_done)
  );

  sequencer_stub_pass u_decoder (
    .clk     (decoder_clk),
    .reset_n (reset_n),
    .start   (decoder_start),
    .length  (decoder_length),
    .done    (decoder_done)
  );

  sequencer_stub_encoder u_encoder (
    .clk            (encoder_clk),
    .reset_n        (reset_n),
    .start          (encoder_start),
    .last_iteration (last_iteration),
    .length         (encoder_length),
    .done           (encoder_done),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last)
  );

  always #4 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  // Bench state
  beat_t       beat_queue[$];
  int unsigned first_beat_cycles[$];
  bit          in_reset;
  bit          reset_seen;
  bit          transfer_seen;
  int unsigned valid_percent;
  int unsigned ready_percent;
  int unsigned stall_cycles;
  int unsigned cycle;
  int unsigned errors;
  int unsigned expected_latency;
  int unsigned frames_loaded;
  int unsigned frames_decoding;
  int unsigned frames_finished;
  int unsigned words_received;
  int unsigned iteration;
  bit          banks_busy;
  int unsigned open_cycles;
  bit          front_active;
  bit          decoder_active;
  bit          encoder_active;
  bit          phase_active[3];
  bit          phase_linger[3];
  bit          done_before[3];
  bit          expect_decoder_start;
  bit          expect_encoder_start;
  bit          expect_front_start;
  int unsigned since_release;
  bit          frame_in_progress;
  int unsigned held_frame_cycles;
  bit          port_pending;
  bit          port_done;
  logic [31:0] port_read_data;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Check one pass's phase flag and done pulse
  task automatic check_phase(logic [1:0] index, string name, logic start, logic done, logic phase);
    bit expected;
    if (start) begin
      phase_active[index] = 1'b1;
    end
    expected = phase_active[index] || phase_linger[index];
    if (phase !== expected) begin
      fail($sformatf("%s phase is %b, expected %b", name, phase, expected));
    end
    phase_linger[index] = 1'b0;
    if (done) begin
      if (!phase_active[index]) begin
        fail($sformatf("%s done outside its pass", name));
      end
      if (done_before[index]) begin
        fail($sformatf("%s done longer than one cycle", name));
      end
      phase_active[index] = 1'b0;
      phase_linger[index] = 1'b1;
    end
    done_before[index] = done;
  endtask

  function automatic void reset_model();
    beat_queue.delete();
    first_beat_cycles.delete();
    frames_loaded = 0;
    frames_decoding = 0;
    frames_finished = 0;
    words_received = 0;
    iteration = 0;
    banks_busy = 1'b0;
    frame_in_progress = 1'b0;
    open_cycles = 0;
    front_active = 1'b0;
    decoder_active = 1'b0;
    encoder_active = 1'b0;
    for (int index = 0; index < 3; index++) begin
      phase_active[index] = 1'b0;
      phase_linger[index] = 1'b0;
      done_before[index] = 1'b0;
    end
    expect_front_start = 1'b0;
    expect_decoder_start = 1'b0;
    expect_encoder_start = 1'b0;
    since_release = 0;
  endfunction

  // Watch the core on every clk edge
  initial begin
    bit transferred;
    bit loaded_beat;
    forever begin
      @(posedge clk);
      cycle++;
      transferred = west_valid === 1'b1 && west_ready === 1'b1;
      transfer_seen = transferred;

      if (in_reset || reset_seen) begin
        reset_seen = 1'b0;
        reset_model();
        continue;
      end

      // Check the ready delay
      since_release++;
      if (since_release <= 16 && core_ready !== 1'b0) begin
        fail("core_ready raised early");
      end
      if (since_release == 17 && core_ready !== 1'b1) begin
        fail("core_ready not raised 16 cycles after reset");
      end
      if (since_release <= 17 && west_ready !== 1'b0) begin
        fail("west_ready high before the core is ready");
      end

      // Track the west side
      if (transferred) begin
        if (banks_busy) begin
          fail("a beat was taken before the last front pass ended");
        end
        if (west_first) begin
          first_beat_cycles.push_back(cycle);
          frame_in_progress = 1'b1;
        end
      end
      if (beat_error === 1'b1 && frame_in_progress) begin
        void'(first_beat_cycles.pop_back());
        frame_in_progress = 1'b0;
      end
      loaded_beat = 1'b0;
      if (frame_loaded === 1'b1) begin
        frame_in_progress = 1'b0;
        frames_loaded++;
        banks_busy = 1'b1;
        loaded_beat = 1'b1;
      end
      if ((bank_write_enable == 9'd0 && (bank_write_address != 9'd0 || bank_write_data != 64'd0))
          || (!estimate_load_enable && (estimate_load_write || estimate_load_address != 8'd0
                                        || estimate_load_write_data != 64'd0))) begin
        fail("write bundle not zero while idle");
      end
      if (|bank_write_enable && (front_active || front_start === 1'b1)) begin
        fail("chip banks written during a front pass");
      end
      if (!banks_busy && !in_reset && beat_queue.size() != 0 && west_valid === 1'b1
          && west_first === 1'b1 && dut.control_enable && core_ready === 1'b1 && !loaded_beat) begin
        open_cycles++;
        if (open_cycles > 4) begin
          fail("west side did not open after the last front pass");
          open_cycles = 0;
        end
      end else begin
        open_cycles = 0;
      end

      // Check the pass order
      if (expect_front_start && front_start !== 1'b1) begin
        fail("next iteration did not follow the re-encoding pass");
      end
      if (front_start === 1'b1) begin
        if (!expect_front_start && frames_loaded == frames_decoding) begin
          fail("front pass started without a frame");
        end
        if (!expect_front_start) begin
          if (frames_finished != frames_decoding) begin
            fail("next frame started before the last word was sent");
          end
          frames_decoding++;
          iteration = 0;
        end else begin
          iteration++;
        end
        if (first_iteration !== (iteration == 0) || last_iteration !== (iteration == ITERATIONS - 1)) begin
          fail($sformatf("iteration flags wrong in iteration %0d", iteration));
        end
        expect_front_start = 1'b0;
      end
      if (decoder_start !== expect_decoder_start) begin
        fail("decoder pass did not follow the front pass");
      end
      if (encoder_start !== expect_encoder_start) begin
        fail("re-encoding pass did not follow the decoder pass");
      end
      expect_decoder_start = front_done === 1'b1 && front_active;
      expect_encoder_start = decoder_done === 1'b1 && decoder_active;
      if (front_done === 1'b1 && last_iteration === 1'b1) begin
        banks_busy = 1'b0;
      end
      if (encoder_done === 1'b1 && encoder_active && last_iteration !== 1'b1) begin
        expect_front_start = 1'b1;
      end

      check_phase(2'd0, "front", front_start, front_done, front_phase);
      check_phase(2'd1, "decoder", decoder_start, decoder_done, decoder_phase);
      check_phase(2'd2, "encoder", encoder_start, encoder_done, encoder_phase);
      front_active = phase_active[0];
      decoder_active = phase_active[1];
      encoder_active = phase_active[2];

      // Count cycles in which a loaded frame waits for the east side
      if (dut.frame_waiting && dut.output_owed) begin
        held_frame_cycles++;
      end

      // Check the east words
      if (east_valid === 1'b1 && east_ready === 1'b1) begin
        if (east_data !== {24'(frames_finished), 8'(words_received)} || east_last !== (words_received == 6)) begin
          fail($sformatf("east word %h, expected frame %0d word %0d", east_data, frames_finished, words_received));
        end
        if (words_received == 6) begin
          words_received = 0;
          frames_finished++;
          if (first_beat_cycles.size() == 0) begin
            fail("a frame came out that never went in");
          end else begin
            expected_latency = cycle - first_beat_cycles.pop_front();
          end
        end else begin
          words_received++;
        end
      end
    end
  end

  // Offer beats, holding each until it is transferred
  initial begin
    forever begin
      @(negedge clk);
      if (in_reset) begin
        west_valid = 1'b0;
        continue;
      end
      if (transfer_seen) begin
        void'(beat_queue.pop_front());
      end
      if (!west_valid || transfer_seen) begin
        if (beat_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
          west_valid = 1'b1;
          west_first = beat_queue[0].first;
          west_kind = beat_queue[0].kind;
          west_data = beat_queue[0].data;
        end else begin
          west_valid = 1'b0;
        end
      end
    end
  end

  // Drive east_ready, with forced stalls
  initial begin
    forever begin
      @(negedge clk);
      if (stall_cycles != 0) begin
        east_ready = 1'b0;
        stall_cycles--;
      end else begin
        east_ready = ($urandom_range(99) < ready_percent);
      end
    end
  end

  // Act as the port side of the crossing
  initial begin
    logic [1:0] ready_stages;
    logic [2:0] acknowledge_stages;
    bit         sent;
    ready_stages = 2'd0;
    acknowledge_stages = 3'd0;
    sent = 1'b0;
    forever begin
      @(posedge reg_clk);
      ready_stages = {ready_stages[0], core_ready};
      acknowledge_stages = {acknowledge_stages[1:0], acknowledge_toggle};
      if (!ready_stages[1]) begin
        request_toggle = 1'b0;
        acknowledge_stages = 3'd0;
        sent = 1'b0;
      end else if (port_pending && !sent) begin
        request_toggle = ~request_toggle;
        sent = 1'b1;
      end else if (sent && acknowledge_stages[2] == request_toggle) begin
        port_read_data = access_read_data;
        sent = 1'b0;
        port_pending = 1'b0;
        port_done = 1'b1;
      end
    end
  end

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    int unsigned waited;
    @(negedge reg_clk);
    access_write = write;
    access_address = address;
    access_write_data = data;
    port_done = 1'b0;
    port_pending = 1'b1;
    waited = 0;
    while (!port_done && waited < 2000) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!port_done) begin
      fail($sformatf("register access to %h never acknowledged", address));
    end
  endtask

  task automatic register_check(logic [7:0] address, logic [31:0] expected, string name);
    register_access(1'b0, address, 32'd0);
    if (port_read_data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, port_read_data, expected));
    end else begin
      $display("  %s = %0d", name, port_read_data);
    end
  endtask

  // Push a frame, or a frame cut short by a beat of the wrong kind
  function automatic void push_frame(bit broken = 1'b0);
    beat_t beat;
    int unsigned beats;
    beats = broken ? 701 : FRAME_BEATS;
    for (int unsigned index = 0; index < beats; index++) begin
      beat.kind = 2'((index % 49 == 0) ? 0 : (index % 49 - 1) / 16 + 1);
      beat.first = (index == 0);
      beat.data = {$urandom, $urandom};
      if (broken && index == 700) begin
        beat.kind = beat.kind + 2'd1;
      end
      beat_queue.push_back(beat);
    end
  endfunction

  task automatic wait_frames(int unsigned count, int unsigned limit);
    int unsigned start;
    start = cycle;
    while (frames_finished < count && cycle - start < limit) begin
      @(negedge clk);
    end
    if (frames_finished < count) begin
      fail($sformatf("only %0d of %0d frames came out", frames_finished, count));
    end
  endtask

  task automatic wait_idle(int unsigned limit);
    int unsigned start;
    start = cycle;
    while ((dut.output_owed || dut.frame_waiting || dut.loading || beat_queue.size() != 0)
           && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic release_reset;
    @(negedge clk);
    reset_n = 1'b1;
    in_reset = 1'b0;
  endtask

  initial begin
    int unsigned finished_before;

    clk = 1'b0;
    reg_clk = 1'b0;
    reset_n = 1'b1;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    transfer_seen = 1'b0;
    west_valid = 1'b0;
    west_first = 1'b0;
    west_kind = 2'd0;
    west_data = 64'd0;
    east_ready = 1'b1;
    port_reset_n = 1'b1;
    request_toggle = 1'b0;
    access_write = 1'b0;
    access_address = 8'd0;
    access_write_data = 32'd0;
    port_pending = 1'b0;
    port_done = 1'b0;
    port_read_data = 32'd0;
    valid_percent = 100;
    ready_percent = 100;
    stall_cycles = 0;
    cycle = 0;
    errors = 0;
    expected_latency = 0;
    held_frame_cycles = 0;
    front_length = 400;
    decoder_length = 120;
    encoder_length = 60;
    reset_model();
    #1 reset_n = 1'b0;
    repeat (3) @(negedge clk);
    release_reset();

    $display("back-to-back frames at full rate");
    repeat (3) push_frame();
    wait_frames(3, 200000);
    wait_idle(10000);
    register_check(ADDRESS_FRAME_COUNT, 32'd3, "FRAME_COUNT");
    register_check(ADDRESS_LAST_LATENCY, expected_latency, "LAST_LATENCY");
    register_check(ADDRESS_STATUS, 32'd0, "STATUS");
    register_check(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT");

    $display("east side stalled longer than a frame");
    held_frame_cycles = 0;
    repeat (3) push_frame();
    repeat (6000) @(negedge clk);
    stall_cycles = 60000;
    repeat (1000) @(negedge clk);
    register_check(ADDRESS_STATUS, 32'd1, "STATUS while stalled");
    wait_frames(6, 400000);
    wait_idle(10000);
    $display("  a loaded frame waited %0d cycles for the last word of the one before", held_frame_cycles);
    if (held_frame_cycles < 30000) begin
      fail("the stall did not hold a loaded frame back");
    end
    register_check(ADDRESS_FRAME_COUNT, 32'd6, "FRAME_COUNT");
    register_check(ADDRESS_LAST_LATENCY, expected_latency, "LAST_LATENCY");

    $display("random gaps and back-pressure, random pass lengths");
    valid_percent = 70;
    ready_percent = 40;
    front_length = $urandom_range(800, 100);
    decoder_length = $urandom_range(300, 0);
    encoder_length = $urandom_range(100, 0);
    repeat (3) push_frame();
    wait_frames(9, 400000);
    wait_idle(10000);
    register_check(ADDRESS_FRAME_COUNT, 32'd9, "FRAME_COUNT");
    register_check(ADDRESS_LAST_LATENCY, expected_latency, "LAST_LATENCY");

    $display("next frame loaded before the last words leave");
    valid_percent = 100;
    ready_percent = 20;
    decoder_length = 6000;
    held_frame_cycles = 0;
    repeat (3) push_frame();
    wait_frames(12, 400000);
    wait_idle(10000);
    $display("  a loaded frame waited %0d cycles in all", held_frame_cycles);
    register_check(ADDRESS_FRAME_COUNT, 32'd12, "FRAME_COUNT");
    register_check(ADDRESS_LAST_LATENCY, expected_latency, "LAST_LATENCY");

    $display("CONTROL.enable cleared while a frame is taken");
    valid_percent = 100;
    ready_percent = 100;
    front_length = 400;
    decoder_length = 120;
    encoder_length = 60;
    push_frame();
    repeat (2000) @(negedge clk);
    register_access(1'b1, ADDRESS_CONTROL, 32'd0);
    register_check(ADDRESS_CONTROL, 32'd0, "CONTROL");
    push_frame();
    wait_frames(13, 100000);
    repeat (20000) @(negedge clk);
    if (beat_queue.size() != FRAME_BEATS) begin
      fail("a frame was taken while CONTROL.enable was 0");
    end
    register_check(ADDRESS_STATUS, 32'd0, "STATUS");
    register_access(1'b1, ADDRESS_CONTROL, 32'd1);
    wait_frames(14, 100000);
    wait_idle(10000);

    $display("beat order error");
    push_frame(1'b1);
    push_frame();
    wait_frames(15, 100000);
    wait_idle(10000);
    register_check(ADDRESS_ERROR_COUNT, 32'd1, "ERROR_COUNT");
    register_check(ADDRESS_STATUS, 32'd2, "STATUS");
    register_access(1'b1, ADDRESS_STATUS, 32'd2);
    register_check(ADDRESS_STATUS, 32'd0, "STATUS after clearing");

    $display("core reset in mid-frame");
    for (int unsigned trial = 0; trial < 4; trial++) begin
      repeat (2) push_frame();
      repeat ($urandom_range(30000, 3000)) @(negedge clk);
      if (trial == 3) begin
        stall_cycles = 20000;
        repeat (12000) @(negedge clk);
      end
      #1;
      reset_n = 1'b0;
      in_reset = 1'b1;
      reset_seen = 1'b1;
      #1;
      if (front_phase !== 1'b0 || decoder_phase !== 1'b0 || encoder_phase !== 1'b0 || input_open !== 1'b0
          || core_ready !== 1'b0 || east_valid !== 1'b0 || west_ready !== 1'b0) begin
        fail("core outputs not cleared at once in reset");
      end
      stall_cycles = 0;
      repeat ($urandom_range(5, 1)) @(negedge clk);
      release_reset();
      finished_before = 0;
      register_check(ADDRESS_CONTROL, 32'd1, "CONTROL after reset");
      register_check(ADDRESS_FRAME_COUNT, 32'd0, "FRAME_COUNT after reset");
      push_frame();
      wait_frames(finished_before + 1, 100000);
      wait_idle(10000);
      register_check(ADDRESS_LAST_LATENCY, expected_latency, "LAST_LATENCY");
    end

    if (errors == 0) begin
      $display("sequencer_tb PASS");
    end else begin
      $display("sequencer_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
