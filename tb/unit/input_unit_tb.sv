// Input unit bench
module input_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned SYMBOLS = 96;
  localparam int unsigned FRAME_BEATS = 96 * 49;
  localparam logic [1:0] KIND_ESTIMATE = 2'd0;

  typedef struct packed {
    logic        first;
    logic [1:0]  kind;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [8:0]  bank_enable;
    logic [8:0]  bank_address;
    logic [63:0] bank_data;
    logic        estimate_enable;
    logic [7:0]  estimate_address;
    logic [63:0] estimate_data;
    logic        started;
    logic        loaded;
    logic        error;
  } outputs_t;

  logic        clk;
  logic        reset_n;
  logic        west_valid;
  logic        west_ready;
  logic [63:0] west_data;
  logic [1:0]  west_kind;
  logic        west_first;
  logic        input_open;
  logic        frame_loaded;
  logic        frame_started;
  logic        beat_error;
  logic [8:0]  bank_write_enable;
  logic [8:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic        estimate_load_enable;
  logic        estimate_load_write;
  logic [7:0]  estimate_load_address;
  logic [63:0] estimate_load_write_data;

  input_unit dut (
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

  // Bench state
  beat_t       beat_queue[$];
  bit          in_reset;
  bit          reset_seen;
  bit          transfer_seen;
  int unsigned valid_percent;
  int unsigned cycle;
  int unsigned errors;
  bit          enable;
  int unsigned open_lag;
  int unsigned busy_cycles;
  int unsigned ready_delay;

  // Reference model state
  bit          model_in_frame;
  bit          model_held;
  bit          model_start_allowed;
  bit          model_loaded_before;
  bit          model_in_frame_lag;
  int unsigned model_symbol;
  int unsigned model_kind;
  int unsigned model_chip_beat;
  outputs_t    expect_pipe[2];

  // Spec-level tracking
  bit          closed_after_load;
  bit          open_seen_low;
  int unsigned open_low_edges;
  int unsigned frames_started;
  int unsigned frames_loaded;
  int unsigned beat_errors;
  int unsigned first_transfer_cycle;
  int unsigned last_transfer_cycle;

  always #4 clk = ~clk;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic outputs_t dut_outputs();
    outputs_t value;
    value.bank_enable = bank_write_enable;
    value.bank_address = bank_write_address;
    value.bank_data = bank_write_data;
    value.estimate_enable = estimate_load_enable;
    value.estimate_address = estimate_load_address;
    value.estimate_data = estimate_load_write_data;
    value.started = frame_started;
    value.loaded = frame_loaded;
    value.error = beat_error;
    return value;
  endfunction

  // Apply the beat order rules of the interface guide to one transferred beat
  function automatic outputs_t model_beat(beat_t beat, bit start_ok, output bit loaded);
    outputs_t result;
    int unsigned finger;
    result = '0;
    loaded = 1'b0;
    if (beat.first) begin
      // A first beat that ends a frame, is not an estimate or cannot start a
      // frame because the input is shut is an error.
      result.error = model_in_frame || beat.kind != KIND_ESTIMATE || !start_ok;
      model_in_frame = 1'b0;
      if (beat.kind == KIND_ESTIMATE && start_ok) begin
        result.started = 1'b1;
        result.estimate_enable = 1'b1;
        result.estimate_address = 8'd0;
        result.estimate_data = beat.data;
        model_in_frame = 1'b1;
        model_symbol = 0;
        model_kind = 1;
        model_chip_beat = 0;
      end
    end else if (!model_in_frame || beat.kind != model_kind[1:0]) begin
      result.error = 1'b1;
      model_in_frame = 1'b0;
    end else if (model_kind == 0) begin
      result.estimate_enable = 1'b1;
      result.estimate_address = 8'(model_symbol);
      result.estimate_data = beat.data;
      model_kind = 1;
      model_chip_beat = 0;
    end else begin
      finger = model_kind - 1;
      result.bank_enable = 9'd1 << (3 * finger + model_symbol % 3);
      result.bank_address = 9'(16 * (model_symbol / 3) + model_chip_beat);
      result.bank_data = beat.data;
      if (model_chip_beat == 15) begin
        model_chip_beat = 0;
        if (model_kind == 3) begin
          model_kind = 0;
          if (model_symbol == SYMBOLS - 1) begin
            result.loaded = 1'b1;
            loaded = 1'b1;
            model_in_frame = 1'b0;
          end
          model_symbol++;
        end else begin
          model_kind++;
        end
      end else begin
        model_chip_beat++;
      end
    end
    return result;
  endfunction

  // Check the outputs and run the model on every edge
  initial begin
    outputs_t expected;
    outputs_t actual;
    bit       transferred;
    bit       start_ok;
    bit       loaded;
    beat_t    beat;
    forever begin
      @(posedge clk);
      cycle++;
      transferred = west_valid === 1'b1 && west_ready === 1'b1;
      transfer_seen = transferred;
      actual = dut_outputs();
      expected = expect_pipe[1];
      expect_pipe[1] = expect_pipe[0];
      expect_pipe[0] = '0;

      if (in_reset || reset_seen) begin
        if (in_reset && (actual !== '0 || west_ready !== 1'b0)) begin
          fail("outputs not idle in reset");
        end
        reset_seen = 1'b0;
        model_in_frame = 1'b0;
        model_held = 1'b0;
        model_start_allowed = 1'b0;
        model_loaded_before = 1'b0;
        expect_pipe[0] = '0;
        expect_pipe[1] = '0;
        closed_after_load = 1'b0;
        continue;
      end

      if (estimate_load_write !== estimate_load_enable) begin
        fail("estimate_load_write differs from its enable");
      end
      if (actual !== expected) begin
        fail($sformatf("outputs %p, expected %p", actual, expected));
      end
      if (frame_started === 1'b1) begin
        frames_started++;
      end
      if (frame_loaded === 1'b1) begin
        frames_loaded++;
      end
      if (beat_error === 1'b1) begin
        beat_errors++;
      end

      // Check that the port stays shut behind a loaded frame
      if (closed_after_load && west_ready !== 1'b0) begin
        fail("west_ready high before the next frame may be taken");
      end
      if (closed_after_load) begin
        if (input_open !== 1'b1) begin
          open_seen_low = 1'b1;
        end else if (open_seen_low) begin
          closed_after_load = 1'b0;
        end
      end
      open_low_edges = (input_open === 1'b1) ? 0 : open_low_edges + 1;
      if (!model_in_frame_lag && open_low_edges > 2 && west_ready !== 1'b0) begin
        fail("west_ready high with no frame in progress while the input is shut");
      end

      // Model the transferred beat
      model_in_frame_lag = model_in_frame;
      start_ok = model_start_allowed;
      loaded = 1'b0;
      if (transferred) begin
        beat.first = west_first;
        beat.kind = west_kind;
        beat.data = west_data;
        expect_pipe[0] = model_beat(beat, start_ok, loaded);
        if (expect_pipe[0].started) begin
          first_transfer_cycle = cycle;
        end
        if (loaded) begin
          last_transfer_cycle = cycle;
          closed_after_load = 1'b1;
          open_seen_low = 1'b0;
        end
      end
      model_held = model_loaded_before || (model_held && input_open === 1'b1);
      model_start_allowed = input_open === 1'b1 && !model_held;
      model_loaded_before = loaded;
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
          west_first = 1'($urandom_range(1));
          west_kind = 2'($urandom_range(3));
          west_data = {$urandom, $urandom};
        end
      end
    end
  end

  // Stand in for the sequencer
  // input_open follows frame_loaded after a chosen lag and stays low while
  // the frame is decoded, and for 16 cycles after reset.
  initial begin
    int unsigned lag_count;
    bit          busy;
    busy = 1'b0;
    lag_count = 0;
    forever begin
      @(negedge clk);
      if (in_reset) begin
        busy = 1'b0;
        ready_delay = 16;
        input_open = 1'b0;
        continue;
      end
      if (ready_delay != 0) begin
        ready_delay--;
      end
      if (frame_loaded === 1'b1) begin
        lag_count = open_lag + 1;
      end
      if (lag_count != 0) begin
        lag_count--;
        if (lag_count == 0) begin
          busy = 1'b1;
          busy_cycles = $urandom_range(300, 3);
        end
      end
      if (busy) begin
        if (busy_cycles == 0) begin
          busy = 1'b0;
        end else begin
          busy_cycles--;
        end
      end
      input_open = enable && !busy && ready_delay == 0;
    end
  end

  function automatic void push_frame(int unsigned beats = FRAME_BEATS, int unsigned first_at = 0);
    beat_t beat;
    for (int unsigned index = 0; index < beats; index++) begin
      beat.kind = 2'((index % 49 == 0) ? 0 : (index % 49 - 1) / 16 + 1);
      beat.first = (index == first_at);
      beat.data = {$urandom, $urandom};
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void push_beat(bit first, logic [1:0] kind);
    beat_t beat;
    beat.first = first;
    beat.kind = kind;
    beat.data = {$urandom, $urandom};
    beat_queue.push_back(beat);
  endfunction

  task automatic wait_drained;
    int unsigned start;
    start = cycle;
    while (beat_queue.size() != 0 && cycle - start < 200000) begin
      @(negedge clk);
    end
    if (beat_queue.size() != 0) begin
      fail($sformatf("%0d beats never taken", beat_queue.size()));
      beat_queue.delete();
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_counts(string name, int unsigned started, int unsigned loaded, int unsigned beat_error_count);
    if (frames_started != started || frames_loaded != loaded || beat_errors != beat_error_count) begin
      fail($sformatf("%s: %0d started, %0d loaded, %0d errors; expected %0d, %0d, %0d", name,
                     frames_started, frames_loaded, beat_errors, started, loaded, beat_error_count));
    end else begin
      $display("  %s: %0d started, %0d loaded, %0d errors", name, started, loaded, beat_error_count);
    end
    frames_started = 0;
    frames_loaded = 0;
    beat_errors = 0;
  endtask

  // Wait in steps of 100 ps
  task automatic wait_steps(int unsigned steps);
    repeat (steps) #0.1;
  endtask

  task automatic flush_queue;
    beat_t offered;
    offered = beat_queue[0];
    beat_queue.delete();
    if (west_valid) begin
      beat_queue.push_back(offered);
    end
  endtask

  initial begin
    clk = 1'b0;
    reset_n = 1'b1;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    west_valid = 1'b0;
    west_first = 1'b0;
    west_kind = 2'd0;
    west_data = 64'd0;
    input_open = 1'b0;
    valid_percent = 100;
    cycle = 0;
    errors = 0;
    enable = 1'b1;
    open_lag = 0;
    busy_cycles = 0;
    ready_delay = 16;
    transfer_seen = 1'b0;
    model_in_frame = 1'b0;
    model_held = 1'b0;
    model_start_allowed = 1'b0;
    model_loaded_before = 1'b0;
    model_in_frame_lag = 1'b0;
    model_symbol = 0;
    model_kind = 0;
    model_chip_beat = 0;
    expect_pipe[0] = '0;
    expect_pipe[1] = '0;
    closed_after_load = 1'b0;
    open_seen_low = 1'b0;
    open_low_edges = 0;
    frames_started = 0;
    frames_loaded = 0;
    beat_errors = 0;
    first_transfer_cycle = 0;
    last_transfer_cycle = 0;
    #1 reset_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;

    $display("frames at full rate");
    for (int unsigned frame = 0; frame < 3; frame++) begin
      open_lag = frame;
      push_frame();
      wait_drained();
      $display("  frame %0d: first to last beat in %0d cycles", frame, last_transfer_cycle - first_transfer_cycle + 1);
      if (last_transfer_cycle - first_transfer_cycle + 1 != FRAME_BEATS) begin
        fail("frame not taken at one beat a cycle");
      end
    end
    expect_counts("full rate", 3, 3, 0);

    $display("frames with gaps");
    valid_percent = 60;
    for (int unsigned frame = 0; frame < 3; frame++) begin
      open_lag = $urandom_range(3);
      push_frame();
    end
    wait_drained();
    expect_counts("gaps", 3, 3, 0);

    $display("beat order errors");
    valid_percent = 80;
    push_beat(1'b1, 1);
    wait_drained();
    expect_counts("first beat not an estimate", 0, 0, 1);
    push_beat(1'b0, 0);
    wait_drained();
    expect_counts("beat outside a frame", 0, 0, 1);
    push_frame(10);
    push_beat(1'b0, 2);
    push_beat(1'b0, 1);
    push_beat(1'b0, 1);
    push_beat(1'b0, 1);
    wait_drained();
    expect_counts("wrong finger, then stray beats", 1, 0, 4);
    push_frame(17);
    push_beat(1'b0, 0);
    wait_drained();
    expect_counts("estimate in place of finger 1", 1, 0, 1);
    push_frame(49);
    push_beat(1'b0, 1);
    wait_drained();
    expect_counts("chip beat in place of an estimate", 1, 0, 1);
    push_frame(FRAME_BEATS - 1);
    push_beat(1'b0, 2);
    wait_drained();
    expect_counts("wrong kind on the last beat", 1, 0, 1);
    push_frame(100);
    push_frame();
    wait_drained();
    expect_counts("first beat in mid-frame", 2, 1, 1);
    push_frame(FRAME_BEATS, 49 * 50);
    push_frame();
    wait_drained();
    expect_counts("stray beats, then a cut frame", 2, 1, 49 * 50 + 1);

    $display("enable cleared");
    valid_percent = 100;
    push_frame();
    repeat (1000) @(negedge clk);
    enable = 1'b0;
    wait_drained();
    push_frame();
    repeat (2000) @(negedge clk);
    if (beat_queue.size() != FRAME_BEATS) begin
      fail("a new frame was taken while the input was shut");
    end
    enable = 1'b1;
    wait_drained();
    expect_counts("frame completes, next one waits", 2, 2, 0);
    push_frame(500);
    wait_drained();
    enable = 1'b0;
    repeat (5) @(negedge clk);
    push_frame();
    repeat (2000) @(negedge clk);
    // The registered west_ready lets one more beat through, as an error.
    if (beat_queue.size() != FRAME_BEATS - 2) begin
      fail("the port took beats after abandoning a frame while shut");
    end
    flush_queue();
    enable = 1'b1;
    push_frame();
    wait_drained();
    expect_counts("first beat abandons while shut", 2, 1, 3);

    // The beat that the late close lets through after an abandoning first
    // beat is a correct first beat of the next frame: it starts nothing and
    // counts one error.
    for (int unsigned kind = 0; kind < 4; kind++) begin
      push_frame(500);
      wait_drained();
      enable = 1'b0;
      repeat (5) @(negedge clk);
      push_beat(1'b1, 2'(kind));
      push_frame();
      repeat (2000) @(negedge clk);
      if (beat_queue.size() != FRAME_BEATS - 1) begin
        fail("the port did not take exactly one beat after abandoning a frame while shut");
      end
      flush_queue();
      enable = 1'b1;
      push_frame();
      wait_drained();
      expect_counts($sformatf("first beat of kind %0d abandons while shut, first beat behind it", kind), 2, 1, 3);
    end

    $display("core reset");
    for (int unsigned trial = 0; trial < 8; trial++) begin
      valid_percent = $urandom_range(100, 50);
      push_frame();
      repeat ($urandom_range(4000, 10)) @(negedge clk);
      // Keep the reset edges off the clock edges, where the order is a race
      wait_steps($urandom_range(79));
      #0.05;
      reset_n = 1'b0;
      in_reset = 1'b1;
      reset_seen = 1'b1;
      #0.1;
      if (west_ready !== 1'b0 || dut_outputs() !== '0) begin
        fail("port not shut at once in reset");
      end
      beat_queue.delete();
      wait_steps((trial % 2 == 0) ? 4 : $urandom_range(400, 10));
      reset_n = 1'b1;
      @(negedge clk);
      in_reset = 1'b0;
      frames_started = 0;
      frames_loaded = 0;
      beat_errors = 0;
      if (trial % 4 == 3) begin
        push_beat(1'b0, 1);
        push_beat(1'b0, 1);
        push_frame();
        wait_drained();
        expect_counts("stale beats after reset", 1, 1, 2);
      end else begin
        push_frame();
        wait_drained();
        expect_counts("first beat right after reset", 1, 1, 0);
      end
    end

    if (errors == 0) begin
      $display("input_unit_tb PASS");
    end else begin
      $display("input_unit_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
