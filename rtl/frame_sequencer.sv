// Frame and iteration sequencer
module frame_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  output logic        input_open,
  input  logic        frame_started,
  input  logic        frame_loaded,
  input  logic        beat_error,
  output logic        front_start,
  input  logic        front_done,
  output logic        decoder_start,
  input  logic        decoder_done,
  output logic        encoder_start,
  input  logic        encoder_done,
  output logic        first_iteration,
  output logic        last_iteration,
  output logic        front_phase,
  output logic        decoder_phase,
  output logic        encoder_phase,
  input  logic        last_word_sent,
  input  logic        port_reset_n,
  input  logic        request_toggle,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  // only CONTROL.enable and STATUS.west_error take data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge_toggle,
  output logic [31:0] access_read_data,
  output logic        core_ready
);

  localparam logic [2:0] LAST_ITERATION = 3'd5;
  localparam logic [3:0] READY_DELAY = 4'd15;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_LAST_LATENCY = 8'h14;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_FRONT,
    PASS_DECODER,
    PASS_ENCODER
  } pass_t;

  pass_t       pass;
  logic [2:0]  iteration;
  logic        frame_waiting;
  logic        output_owed;
  logic        banks_free;
  logic        loading;
  logic        front_finished;
  logic        decoder_finished;
  logic        encoder_finished;
  logic        start_frame;
  logic        next_front;
  logic        next_decoder;
  logic        next_encoder;

  logic [3:0]  ready_count;
  logic        port_running;
  logic        request_synced;
  logic        request_stage;
  logic        crossing_open;
  logic        access_due;
  logic        control_write;
  logic        status_write;

  logic        control_enable;
  logic        west_error;
  logic [15:0] frame_count;
  logic [15:0] error_count;
  logic [15:0] last_latency;
  logic [15:0] cycle_count;
  logic [15:0] loading_stamp;
  logic [15:0] decoding_stamp;
  logic [31:0] read_value;

  // Raise core_ready 16 cycles after reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (ready_count == READY_DELAY) begin
      core_ready <= 1'b1;
    end else begin
      ready_count <= ready_count + 4'd1;
    end
  end

  // Start the passes in turn
  assign start_frame = (pass == PASS_IDLE) & frame_waiting & ~output_owed;
  assign next_front = (pass == PASS_ENCODER) & encoder_done & ~last_iteration;
  assign next_decoder = (pass == PASS_FRONT) & front_done;
  assign next_encoder = (pass == PASS_DECODER) & decoder_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pass <= PASS_IDLE;
      iteration <= 3'd0;
      first_iteration <= 1'b1;
      last_iteration <= 1'b0;
      front_start <= 1'b0;
      decoder_start <= 1'b0;
      encoder_start <= 1'b0;
    end else begin
      front_start <= start_frame | next_front;
      decoder_start <= next_decoder;
      encoder_start <= next_encoder;

      if (start_frame) begin
        pass <= PASS_FRONT;
        iteration <= 3'd0;
        first_iteration <= 1'b1;
        last_iteration <= 1'b0;
      end else if (next_front) begin
        pass <= PASS_FRONT;
        iteration <= iteration + 3'd1;
        first_iteration <= 1'b0;
        last_iteration <= (iteration + 3'd1 == LAST_ITERATION);
      end else if (next_decoder) begin
        pass <= PASS_DECODER;
      end else if (next_encoder) begin
        pass <= PASS_ENCODER;
      end else if (pass == PASS_ENCODER && encoder_done) begin
        pass <= PASS_IDLE;
      end
    end
  end

  // Hold each pass clock open one cycle past its done pulse
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      front_finished <= 1'b0;
      decoder_finished <= 1'b0;
      encoder_finished <= 1'b0;
      front_phase <= 1'b0;
      decoder_phase <= 1'b0;
      encoder_phase <= 1'b0;
    end else begin
      front_finished <= front_done & front_phase;
      decoder_finished <= decoder_done & decoder_phase;
      encoder_finished <= encoder_done & encoder_phase;
      front_phase <= (start_frame | next_front) | (front_phase & ~front_finished);
      decoder_phase <= next_decoder | (decoder_phase & ~decoder_finished);
      encoder_phase <= next_encoder | (encoder_phase & ~encoder_finished);
    end
  end

  // Track the frames
  // The banks are free once the last front pass has ended. A loaded frame
  // waits there until the previous frame's last word has left the port.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      banks_free <= 1'b1;
      frame_waiting <= 1'b0;
      output_owed <= 1'b0;
      loading <= 1'b0;
      input_open <= 1'b0;
    end else begin
      if (frame_loaded) begin
        banks_free <= 1'b0;
      end else if (next_decoder && last_iteration) begin
        banks_free <= 1'b1;
      end

      if (frame_loaded) begin
        frame_waiting <= 1'b1;
      end else if (start_frame) begin
        frame_waiting <= 1'b0;
      end

      if (start_frame) begin
        output_owed <= 1'b1;
      end else if (last_word_sent) begin
        output_owed <= 1'b0;
      end

      if (frame_started) begin
        loading <= 1'b1;
      end else if (beat_error || frame_loaded) begin
        loading <= 1'b0;
      end

      input_open <= core_ready & control_enable & banks_free;
    end
  end

  // Gate the status registers
  // They load only on an access, a frame event or a west error.
  logic status_clock_enable;
  logic status_clk;

  assign status_clock_enable = access_due
                             | frame_started
                             | start_frame
                             | beat_error
                             | last_word_sent
                             | ~reset_n;

  clock_gate u_status_clock_gate (
    .clk       (clk),
    .enable    (status_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // Count cycles and stamp the frames
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      loading_stamp <= 16'd0;
      decoding_stamp <= 16'd0;
    end else begin
      if (frame_started) begin
        loading_stamp <= cycle_count;
      end
      if (start_frame) begin
        decoding_stamp <= loading_stamp;
      end
    end
  end

  // Synchronize the register port
  // The port's reset level takes two stages and its request toggle three, so
  // a toggle cleared by a port reset always arrives after the level that
  // clears the core's own stage.
  sync_2ff u_port_level_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (port_reset_n),
    .q       (port_running)
  );

  sync_2ff u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request_toggle),
    .q       (request_synced)
  );

  assign crossing_open = port_running & core_ready;
  assign access_due = crossing_open & (request_stage != acknowledge_toggle);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_stage <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!crossing_open) begin
      request_stage <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_stage <= request_synced;
      if (access_due) begin
        acknowledge_toggle <= request_stage;
      end
    end
  end

  // Read the core registers
  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:      read_value = {31'd0, control_enable};
      ADDRESS_STATUS:       read_value = {30'd0, west_error, output_owed | frame_waiting | loading};
      ADDRESS_FRAME_COUNT:  read_value = {16'd0, frame_count};
      ADDRESS_ERROR_COUNT:  read_value = {16'd0, error_count};
      ADDRESS_LAST_LATENCY: read_value = {16'd0, last_latency};
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge status_clk) begin
    if (access_due) begin
      access_read_data <= read_value;
    end
  end

  // Write the core registers and count
  assign control_write = access_due & access_write & (access_address == ADDRESS_CONTROL);
  assign status_write = access_due & access_write & (access_address == ADDRESS_STATUS);

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      control_enable <= 1'b1;
      west_error <= 1'b0;
      frame_count <= 16'd0;
      error_count <= 16'd0;
      last_latency <= 16'd0;
    end else begin
      if (control_write) begin
        control_enable <= access_write_data[0];
      end

      if (beat_error) begin
        west_error <= 1'b1;
      end else if (status_write && access_write_data[1]) begin
        west_error <= 1'b0;
      end

      if (beat_error && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end

      // Add one because frame_started trails its beat by two cycles and
      // last_word_sent trails its word by one.
      if (last_word_sent) begin
        frame_count <= frame_count + 16'd1;
        last_latency <= cycle_count - decoding_stamp + 16'd1;
      end
    end
  end

endmodule
