// West stream input
module input_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        west_valid,
  output logic        west_ready,
  input  logic [63:0] west_data,
  input  logic [1:0]  west_kind,
  input  logic        west_first,
  input  logic        input_open,
  output logic        frame_loaded,
  output logic        frame_started,
  output logic        beat_error,
  output logic [8:0]  bank_write_enable,
  output logic [8:0]  bank_write_address,
  output logic [63:0] bank_write_data,
  output logic        estimate_load_enable,
  output logic        estimate_load_write,
  output logic [7:0]  estimate_load_address,
  output logic [63:0] estimate_load_write_data
);

  localparam logic [1:0] KIND_ESTIMATE = 2'd0;
  localparam logic [1:0] KIND_FINGER_2 = 2'd3;
  localparam logic [6:0] LAST_SYMBOL = 7'd95;
  localparam logic [3:0] LAST_CHIP_BEAT = 4'd15;

  logic        beat_valid;
  logic        beat_offered;
  logic        beat_may_start;
  logic [63:0] beat_data;
  logic [1:0]  beat_kind;
  logic        beat_first;
  logic        beat_taken;
  logic        start_allowed;

  logic        in_frame;
  logic        held;
  logic [6:0]  symbol;
  logic [4:0]  group;
  logic [1:0]  bank;
  logic [1:0]  expected_kind;
  logic [3:0]  chip_beat;

  logic        in_frame_next;
  logic        held_next;
  logic [6:0]  symbol_next;
  logic [4:0]  group_next;
  logic [1:0]  bank_next;
  logic [1:0]  expected_kind_next;
  logic [3:0]  chip_beat_next;
  logic        start_now;
  logic        loaded_now;
  logic        error_now;
  logic        write_chip;
  logic        write_estimate;
  logic [6:0]  estimate_symbol;
  logic        expect_last;
  logic        open_for_frame;
  logic        ready_next;
  logic [3:0]  bank_index;

  // Sample the port with no logic in front of the flops. The ready copy
  // tells which sampled beats were transferred.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_offered <= 1'b0;
      beat_may_start <= 1'b0;
      beat_kind <= 2'd0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= west_valid;
      beat_offered <= west_ready;
      beat_may_start <= start_allowed;
      beat_kind <= west_kind;
      beat_first <= west_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= west_data;
  end

  assign beat_taken = beat_valid & beat_offered;

  // Check the beat order
  always_comb begin
    in_frame_next = in_frame;
    symbol_next = symbol;
    group_next = group;
    bank_next = bank;
    expected_kind_next = expected_kind;
    chip_beat_next = chip_beat;
    start_now = 1'b0;
    loaded_now = 1'b0;
    error_now = 1'b0;
    write_chip = 1'b0;
    write_estimate = 1'b0;
    estimate_symbol = symbol;

    if (beat_taken) begin
      if (beat_first) begin
        // A first beat ends any frame in progress, as an error. A first beat
        // that cannot start a frame, because the input was shut when it was
        // offered, is an error too.
        error_now = in_frame | (beat_kind != KIND_ESTIMATE) | ~beat_may_start;
        in_frame_next = 1'b0;
        if (beat_kind == KIND_ESTIMATE && beat_may_start) begin
          start_now = 1'b1;
          in_frame_next = 1'b1;
          write_estimate = 1'b1;
          estimate_symbol = 7'd0;
          symbol_next = 7'd0;
          group_next = 5'd0;
          bank_next = 2'd0;
          expected_kind_next = 2'd1;
          chip_beat_next = 4'd0;
        end
      end else if (!in_frame || beat_kind != expected_kind) begin
        error_now = 1'b1;
        in_frame_next = 1'b0;
      end else if (expected_kind == KIND_ESTIMATE) begin
        write_estimate = 1'b1;
        expected_kind_next = 2'd1;
        chip_beat_next = 4'd0;
      end else begin
        write_chip = 1'b1;
        chip_beat_next = chip_beat + 4'd1;
        if (chip_beat == LAST_CHIP_BEAT) begin
          expected_kind_next = expected_kind + 2'd1;
          if (expected_kind == KIND_FINGER_2) begin
            if (symbol == LAST_SYMBOL) begin
              loaded_now = 1'b1;
              in_frame_next = 1'b0;
            end
            symbol_next = symbol + 7'd1;
            if (bank == 2'd2) begin
              bank_next = 2'd0;
              group_next = group + 5'd1;
            end else begin
              bank_next = bank + 2'd1;
            end
          end
        end
      end
    end
  end

  // Decide west_ready
  // west_ready is a flop fed from the sampled port, so it can only close one
  // cycle late. While the next beat may be the frame's last, it is therefore
  // offered only every other cycle, and a last beat never meets an open cycle
  // behind it.
  assign expect_last = in_frame_next
                     & (symbol_next == LAST_SYMBOL)
                     & (expected_kind_next == KIND_FINGER_2)
                     & (chip_beat_next == LAST_CHIP_BEAT);

  // Stay closed after a loaded frame until the sequencer has seen it.
  assign held_next = loaded_now | (held & input_open);
  assign open_for_frame = input_open & ~held_next;

  always_comb begin
    if (in_frame_next) begin
      ready_next = ~(expect_last & west_ready);
    end else begin
      ready_next = open_for_frame;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_ready <= 1'b0;
      start_allowed <= 1'b0;
      in_frame <= 1'b0;
      held <= 1'b0;
      symbol <= 7'd0;
      group <= 5'd0;
      bank <= 2'd0;
      expected_kind <= 2'd0;
      chip_beat <= 4'd0;
      frame_started <= 1'b0;
      frame_loaded <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      west_ready <= ready_next;
      start_allowed <= open_for_frame;
      in_frame <= in_frame_next;
      held <= held_next;
      symbol <= symbol_next;
      group <= group_next;
      bank <= bank_next;
      expected_kind <= expected_kind_next;
      chip_beat <= chip_beat_next;
      frame_started <= start_now;
      frame_loaded <= loaded_now;
      beat_error <= error_now;
    end
  end

  // Gate the write registers
  // Between writes these registers return to zero, which the estimates
  // memory needs because its two writers are merged by OR. The gate is open
  // for each write and for the cycle that clears it, and the registers hold
  // only when they would reload their own value.
  logic write_clock_enable;
  logic write_clk;

  assign write_clock_enable = write_chip
                            | write_estimate
                            | (|bank_write_enable)
                            | estimate_load_enable
                            | ~reset_n;

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Write chip beats to the banks
  assign bank_index = 4'd3 * {2'd0, beat_kind - 2'd1} + {2'd0, bank};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_write_enable <= 9'd0;
    end else if (write_chip) begin
      bank_write_enable <= 9'd1 << bank_index;
    end else begin
      bank_write_enable <= 9'd0;
    end
  end

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_write_address <= 9'd0;
      bank_write_data <= 64'd0;
    end else if (write_chip) begin
      bank_write_address <= {group, chip_beat};
      bank_write_data <= beat_data;
    end else begin
      bank_write_address <= 9'd0;
      bank_write_data <= 64'd0;
    end
  end

  // Write estimate beats
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_load_enable <= 1'b0;
      estimate_load_write <= 1'b0;
    end else begin
      estimate_load_enable <= write_estimate;
      estimate_load_write <= write_estimate;
    end
  end

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_load_address <= 8'd0;
      estimate_load_write_data <= 64'd0;
    end else if (write_estimate) begin
      estimate_load_address <= {1'b0, estimate_symbol};
      estimate_load_write_data <= beat_data;
    end else begin
      estimate_load_address <= 8'd0;
      estimate_load_write_data <= 64'd0;
    end
  end

endmodule
