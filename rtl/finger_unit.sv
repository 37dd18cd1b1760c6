// Finger unit
module finger_unit #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   front_active,
  input  logic [7:0]             front_window,
  input  logic [5:0]             front_slot,
  input  logic                   first_iteration,
  output logic [2:0]             combiner_read_enable,
  output logic [8:0]             combiner_read_address,
  output logic [2:0]             estimator_read_enable,
  output logic [8:0]             estimator_read_address,
  input  logic [191:0]           bank_read_data,
  input  logic                   decided_valid,
  input  logic [5:0]             decided_index,
  input  logic                   decided_sign,
  output logic                   correlation_valid,
  output logic [14:0]            correlation_i,
  output logic [14:0]            correlation_q,
  input  logic                   weight_valid,
  input  logic [7:0]             weight_i,
  input  logic [7:0]             weight_q,
  output logic                   lane_valid,
  output logic                   lane_first,
  output logic [LANES*17-1:0]    lane_products
);

  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int STRIDE = 4 / LANES;
  localparam int BEATS = 16;
  localparam logic signed [7:0] LAST_BURST_WINDOW = 8'sd93;

  function automatic logic [63:0] select_bank(input logic [2:0] bank, input logic [191:0] data);
    select_bank = ({64{bank[0]}} & data[63:0])
                | ({64{bank[1]}} & data[127:64])
                | ({64{bank[2]}} & data[191:128]);
  endfunction

  // Register the front timer
  logic              active;
  logic signed [7:0] window;
  logic [5:0]        slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      window <= '0;
      slot <= '0;
    end else begin
      active <= front_active;
      window <= front_window;
      slot <= front_slot;
    end
  end

  // Clocks of the symbol and word registers, gated below
  logic symbol_clock_enable;
  logic symbol_clk;
  logic combiner_clock_enable;
  logic combiner_clk;
  logic estimator_clock_enable;
  logic estimator_clk;

  // Register the decided symbol and the weight
  logic [5:0]        decided_next_index;
  logic              decided_next_sign;
  logic signed [7:0] weight_next_i;
  logic signed [7:0] weight_next_q;

  always_ff @(posedge symbol_clk) begin
    if (decided_valid) begin
      decided_next_index <= decided_index;
      decided_next_sign <= decided_sign;
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (weight_valid) begin
      weight_next_i <= weight_i;
      weight_next_q <= weight_q;
    end
  end

  // Track bank and row of each reader's symbol
  logic       window_end;
  logic [1:0] combiner_bank;
  logic [4:0] combiner_row;
  logic [1:0] estimator_bank;
  logic [4:0] estimator_row;

  assign window_end = active && slot == 6'(WINDOW - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      combiner_bank <= '0;
      combiner_row <= '0;
      estimator_bank <= '0;
      estimator_row <= '0;
    end else if (!active) begin
      combiner_bank <= '0;
      combiner_row <= '0;
      estimator_bank <= '0;
      estimator_row <= '0;
    end else if (window_end) begin
      if (estimator_bank == 2'd2) begin
        estimator_bank <= 2'd0;
        estimator_row <= estimator_row + 5'd1;
      end else begin
        estimator_bank <= estimator_bank + 2'd1;
      end
      if (!window[7]) begin
        if (combiner_bank == 2'd2) begin
          combiner_bank <= 2'd0;
          combiner_row <= combiner_row + 5'd1;
        end else begin
          combiner_bank <= combiner_bank + 2'd1;
        end
      end
    end
  end

  // Decode the reads of this slot
  logic [5:0] combiner_step;
  logic       combiner_request;
  logic [3:0] combiner_beat;
  logic       estimator_request;
  logic [3:0] estimator_beat;

  assign combiner_step = slot / 6'(STRIDE);
  assign combiner_request = active
                         && !window[7]
                         && slot % 6'(STRIDE) == 6'd0
                         && combiner_step < 6'(BEATS);
  assign combiner_beat = combiner_step[3:0];
  assign estimator_request = active
                          && !first_iteration
                          && window <= LAST_BURST_WINDOW
                          && slot < 6'(BEATS);
  assign estimator_beat = slot[3:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      combiner_read_enable <= '0;
      combiner_read_address <= '0;
      estimator_read_enable <= '0;
      estimator_read_address <= '0;
    end else begin
      combiner_read_enable <= combiner_request ? 3'b001 << combiner_bank : 3'b000;
      combiner_read_address <= combiner_request ? {combiner_row, combiner_beat} : 9'd0;
      estimator_read_enable <= estimator_request ? 3'b001 << estimator_bank : 3'b000;
      estimator_read_address <= estimator_request ? {estimator_row, estimator_beat} : 9'd0;
    end
  end

  // Delay bank and beat to the read data
  logic [2:0] combiner_tag_bank [3];
  logic       combiner_tag_first [3];
  logic [2:0] estimator_tag_bank [3];
  logic [3:0] estimator_tag_beat [3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        combiner_tag_bank[stage] <= '0;
        combiner_tag_first[stage] <= 1'b0;
        estimator_tag_bank[stage] <= '0;
        estimator_tag_beat[stage] <= '0;
      end
    end else begin
      combiner_tag_bank[0] <= combiner_read_enable;
      combiner_tag_first[0] <= combiner_read_address[3:0] == 4'd0;
      estimator_tag_bank[0] <= estimator_read_enable;
      estimator_tag_beat[0] <= estimator_read_address[3:0];
      for (int stage = 1; stage < 3; stage++) begin
        combiner_tag_bank[stage] <= combiner_tag_bank[stage - 1];
        combiner_tag_first[stage] <= combiner_tag_first[stage - 1];
        estimator_tag_bank[stage] <= estimator_tag_bank[stage - 1];
        estimator_tag_beat[stage] <= estimator_tag_beat[stage - 1];
      end
    end
  end

  // Capture the combiner word
  logic        combiner_arrives;
  logic [63:0] combiner_word;
  logic        combiner_live;
  logic        combiner_first;
  logic [1:0]  combiner_phase;

  assign combiner_arrives = |combiner_tag_bank[2];

  // Gate the combiner word
  assign combiner_clock_enable = combiner_arrives | ~reset_n;

  clock_gate u_combiner_clock_gate (
    .clk       (clk),
    .enable    (combiner_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (combiner_clk)
  );

  always_ff @(posedge combiner_clk) begin
    if (combiner_arrives) begin
      combiner_word <= select_bank(combiner_tag_bank[2], bank_read_data);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      combiner_live <= 1'b0;
      combiner_first <= 1'b0;
      combiner_phase <= '0;
    end else if (combiner_arrives) begin
      combiner_live <= 1'b1;
      combiner_first <= combiner_tag_first[2];
      combiner_phase <= '0;
    end else if (combiner_live) begin
      combiner_live <= combiner_phase != 2'(STRIDE - 1);
      combiner_first <= 1'b0;
      combiner_phase <= combiner_phase + 2'd1;
    end
  end

  // Select each lane's chip
  logic signed [7:0] operand_i [LANES];
  logic signed [7:0] operand_q [LANES];
  logic              operand_valid;
  logic              operand_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [1:0] chip;

    assign chip = 2'(int'(combiner_phase) * LANES + lane);

    always_ff @(posedge clk) begin
      if (combiner_live) begin
        operand_i[lane] <= combiner_word[16 * chip +: 8];
        operand_q[lane] <= combiner_word[16 * chip + 8 +: 8];
      end
    end
  end

  // Switch to the new weight with the symbol's first chips
  logic signed [7:0] weight_current_i;
  logic signed [7:0] weight_current_q;

  // Gate the symbol registers
  // They load once a symbol or burst, when a decided symbol or a weight
  // arrives and when the first chips of a symbol or burst start.
  assign symbol_clock_enable = decided_valid
                             | weight_valid
                             | (combiner_live & combiner_first)
                             | (estimator_request & (estimator_beat == 4'd0))
                             | ~reset_n;

  clock_gate u_symbol_clock_gate (
    .clk       (clk),
    .enable    (symbol_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (combiner_live && combiner_first) begin
      weight_current_i <= weight_next_i;
      weight_current_q <= weight_next_q;
    end
  end

  // Multiply and add each lane
  logic signed [15:0] product_i [LANES];
  logic signed [15:0] product_q [LANES];
  logic               product_valid;
  logic               product_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      product_i[lane] <= weight_current_i * operand_i[lane];
      product_q[lane] <= weight_current_q * operand_q[lane];
    end

    always_ff @(posedge clk) begin
      lane_products[17 * lane +: 17] <= 17'(product_i[lane]) + 17'(product_q[lane]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      operand_valid <= combiner_live;
      operand_first <= combiner_first;
      product_valid <= operand_valid;
      product_first <= operand_first;
      lane_valid <= product_valid;
      lane_first <= product_first;
    end
  end

  // Take the decided symbol at the start of the burst
  logic [5:0] decided_current_index;
  logic       decided_current_sign;

  always_ff @(posedge symbol_clk) begin
    if (estimator_request && estimator_beat == 4'd0) begin
      decided_current_index <= decided_next_index;
      decided_current_sign <= decided_next_sign;
    end
  end

  // Capture the estimator word with its Walsh signs
  logic        estimator_arrives;
  logic        beat_flip;
  logic [63:0] estimator_word;
  logic [3:0]  estimator_flip;
  logic        estimator_live;
  logic        estimator_first;
  logic        estimator_last;

  assign estimator_arrives = |estimator_tag_bank[2];
  assign beat_flip = decided_current_sign ^ (^(decided_current_index[5:2] & estimator_tag_beat[2]));

  // Gate the estimator word
  assign estimator_clock_enable = estimator_arrives | ~reset_n;

  clock_gate u_estimator_clock_gate (
    .clk       (clk),
    .enable    (estimator_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (estimator_clk)
  );

  always_ff @(posedge estimator_clk) begin
    if (estimator_arrives) begin
      estimator_word <= select_bank(estimator_tag_bank[2], bank_read_data);
      for (int chip = 0; chip < 4; chip++) begin
        estimator_flip[chip] <= beat_flip ^ (^(decided_current_index[1:0] & 2'(chip)));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimator_live <= 1'b0;
      estimator_first <= 1'b0;
      estimator_last <= 1'b0;
    end else begin
      estimator_live <= estimator_arrives;
      if (estimator_arrives) begin
        estimator_first <= estimator_tag_beat[2] == 4'd0;
        estimator_last <= estimator_tag_beat[2] == 4'(BEATS - 1);
      end
    end
  end

  // Add the four signed chips
  logic signed [10:0] beat_sum_i;
  logic signed [10:0] beat_sum_q;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;

  always_ff @(posedge clk) begin
    if (estimator_live) begin
      logic signed [10:0] total_i;
      logic signed [10:0] total_q;
      total_i = '0;
      total_q = '0;
      for (int chip = 0; chip < 4; chip++) begin
        logic signed [10:0] sample_i;
        logic signed [10:0] sample_q;
        sample_i = 11'($signed(estimator_word[16 * chip +: 8]));
        sample_q = 11'($signed(estimator_word[16 * chip + 8 +: 8]));
        total_i = estimator_flip[chip] ? total_i - sample_i : total_i + sample_i;
        total_q = estimator_flip[chip] ? total_q - sample_q : total_q + sample_q;
      end
      beat_sum_i <= total_i;
      beat_sum_q <= total_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= estimator_live;
      if (estimator_live) begin
        beat_first <= estimator_first;
        beat_last <= estimator_last;
      end
    end
  end

  // Accumulate the correlation
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      correlation_i <= (beat_first ? 15'd0 : correlation_i) + 15'(beat_sum_i);
      correlation_q <= (beat_first ? 15'd0 : correlation_q) + 15'(beat_sum_q);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= beat_valid && beat_last;
    end
  end

endmodule
