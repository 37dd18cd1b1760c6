// Max-log demapper
module demapper #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  front_start,
  input  logic [5:0]            front_slot,
  input  logic                  transform_valid,
  input  logic                  transform_first,
  input  logic                  transform_last,
  input  logic [LANES*6-1:0]    transform_index,
  input  logic [LANES*18-1:0]   transform_value,
  output logic                  llr_demapper_enable,
  output logic                  llr_demapper_write,
  output logic [7:0]            llr_demapper_address,
  output logic [31:0]           llr_demapper_write_data,
  output logic [31:0]           llr_demapper_write_mask,
  output logic                  front_done
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int FIRST_SLOT = 8;
  localparam int LAST_SYMBOL = 95;

  // Take the magnitudes
  logic               magnitude_valid;
  logic               magnitude_first;
  logic               magnitude_last;
  logic [5:LANE_BITS] magnitude_index;
  logic [17:0]        magnitude [LANES];
  logic signed [17:0] sample [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_magnitude
    logic signed [17:0] lane_value;

    assign lane_value = transform_value[18*l +: 18];

    always_ff @(posedge clk) begin
      magnitude[l] <= lane_value[17] ? 18'(-lane_value) : 18'(lane_value);
      sample[l] <= lane_value;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_index <= transform_index[5:LANE_BITS];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= transform_valid;
      magnitude_first <= transform_first;
      magnitude_last <= transform_last;
    end
  end

  // Reduce the lanes to the extremes of the cycle. Every register step takes
  // one compare, so four lanes need a step for the lane pairs first.
  logic               offer_valid;
  logic               offer_first;
  logic               offer_last;
  logic [5:LANE_BITS] offer_index;
  logic [17:0]        cycle_largest;
  logic signed [17:0] cycle_high;
  logic signed [17:0] cycle_low;

  if (LANES == 1) begin : g_one_lane
    assign offer_valid = magnitude_valid;
    assign offer_first = magnitude_first;
    assign offer_last = magnitude_last;
    assign offer_index = magnitude_index;
    assign cycle_largest = magnitude[0];
    assign cycle_high = sample[0];
    assign cycle_low = sample[0];
  end else begin : g_lanes
    logic [17:0]        lane_half [LANE_BITS][2];
    logic signed [17:0] lane_high [2];
    logic signed [17:0] lane_low [2];
    logic               half_valid;
    logic               half_first;
    logic               half_last;
    logic [5:LANE_BITS] half_index;
    logic [17:0]        half_largest [LANE_BITS][2];
    logic signed [17:0] half_high [2];
    logic signed [17:0] half_low [2];
    logic [17:0]        lane_offer [LANE_BITS][2];

    // Split the lanes in halves by each lane bit. The extremes of R are
    // split by bit 0 only.
    always_comb begin
      for (int i = 0; i < LANE_BITS; i++) begin
        for (int v = 0; v < 2; v++) begin
          lane_half[i][v] = magnitude[v << i];
          for (int l = 0; l < LANES; l++) begin
            if (((l >> i) & 1) == v && l != (v << i) && magnitude[l] > lane_half[i][v]) begin
              lane_half[i][v] = magnitude[l];
            end
          end
        end
      end
      for (int v = 0; v < 2; v++) begin
        lane_high[v] = sample[v];
        lane_low[v] = sample[v];
        for (int l = v + 2; l < LANES; l += 2) begin
          if (sample[l] > lane_high[v]) begin
            lane_high[v] = sample[l];
          end
          if (sample[l] < lane_low[v]) begin
            lane_low[v] = sample[l];
          end
        end
      end
    end

    if (LANE_BITS > 1) begin : g_pairs
      always_ff @(posedge clk) begin
        half_largest <= lane_half;
        half_high <= lane_high;
        half_low <= lane_low;
        half_index <= magnitude_index;
      end

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          half_valid <= 1'b0;
          half_first <= 1'b0;
          half_last <= 1'b0;
        end else begin
          half_valid <= magnitude_valid;
          half_first <= magnitude_first;
          half_last <= magnitude_last;
        end
      end
    end else begin : g_no_pairs
      assign half_largest = lane_half;
      assign half_high = lane_high;
      assign half_low = lane_low;
      assign half_valid = magnitude_valid;
      assign half_first = magnitude_first;
      assign half_last = magnitude_last;
      assign half_index = magnitude_index;
    end

    // Join the halves
    always_ff @(posedge clk) begin
      cycle_largest <= half_largest[0][1] > half_largest[0][0] ? half_largest[0][1] : half_largest[0][0];
      cycle_high <= half_high[1] > half_high[0] ? half_high[1] : half_high[0];
      cycle_low <= half_low[1] < half_low[0] ? half_low[1] : half_low[0];
      lane_offer <= half_largest;
      offer_index <= half_index;
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        offer_valid <= 1'b0;
        offer_first <= 1'b0;
        offer_last <= 1'b0;
      end else begin
        offer_valid <= half_valid;
        offer_first <= half_first;
        offer_last <= half_last;
      end
    end
  end

  // Accumulate the per-bit maxima. A bit that no lane carries this cycle
  // offers zero, which is neutral because the magnitudes are never negative.
  logic [17:0]        best [6][2];
  logic signed [17:0] largest;
  logic signed [17:0] smallest;

  for (genvar i = 0; i < 6; i++) begin : g_bit
    for (genvar v = 0; v < 2; v++) begin : g_value
      logic [17:0] offer;

      if (i < LANE_BITS) begin : g_lane_bit
        assign offer = g_lanes.lane_offer[i][v];
      end else begin : g_cycle_bit
        assign offer = offer_index[i] == 1'(v) ? cycle_largest : 18'd0;
      end

      always_ff @(posedge clk) begin
        if (offer_valid && (offer_first || offer > best[i][v])) begin
          best[i][v] <= offer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid && (offer_first || cycle_high > largest)) begin
      largest <= cycle_high;
    end
    if (offer_valid && (offer_first || cycle_low < smallest)) begin
      smallest <= cycle_low;
    end
  end

  // Mark the end of each symbol
  logic symbol_complete;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_complete <= 1'b0;
    end else begin
      symbol_complete <= offer_valid & offer_last;
    end
  end

  // Form the seven channel LLRs
  logic signed [18:0] difference [7];
  logic [7:0]         channel_llr [7];

  for (genvar b = 0; b < 7; b++) begin : g_llr
    logic signed [13:0] shifted;

    if (b < 6) begin : g_index_bit
      assign difference[b] = $signed({1'b0, best[b][0]}) - $signed({1'b0, best[b][1]});
    end else begin : g_sign_bit
      assign difference[b] = 19'(largest) + 19'(smallest);
    end

    assign shifted = 14'(difference[b] >>> 5);

    always_comb begin
      if (shifted > 14'sd127) begin
        channel_llr[b] = 8'sd127;
      end else if (shifted < -14'sd127) begin
        channel_llr[b] = -8'sd127;
      end else begin
        channel_llr[b] = shifted[7:0];
      end
    end
  end

  // Hold the LLRs until their slots come
  logic [55:0] pending_llr;
  logic        pending;
  logic [2:0]  bit_count;
  logic        slot_next_open;
  logic        issue;
  logic        symbol_end;

  // A request reaches the macro one cycle after it is decided, so open the
  // slot one cycle early and rely on front_slot counting up by one.
  assign slot_next_open = front_slot >= 6'(FIRST_SLOT - 1) && front_slot <= 6'(WINDOW - 2);
  assign issue = pending & slot_next_open;
  assign symbol_end = bit_count == 3'd6;

  always_ff @(posedge clk) begin
    if (symbol_complete) begin
      pending_llr <= {channel_llr[6], channel_llr[5], channel_llr[4], channel_llr[3],
                      channel_llr[2], channel_llr[1], channel_llr[0]};
    end else if (issue) begin
      pending_llr <= {8'd0, pending_llr[55:8]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      bit_count <= '0;
    end else if (front_start) begin
      pending <= 1'b0;
      bit_count <= '0;
    end else if (symbol_complete) begin
      pending <= 1'b1;
      bit_count <= '0;
    end else if (issue) begin
      pending <= !symbol_end;
      bit_count <= symbol_end ? 3'd0 : bit_count + 1'b1;
    end
  end

  // Walk the coded bit index j = 7 (q mod 96) + q div 96 one write at a
  // time, with row = q mod 96 and column = q div 96. j is kept as 3 word + field.
  logic [6:0] symbol;
  logic [6:0] row;
  logic [2:0] column;
  logic [7:0] step_word;
  logic [1:0] step_field;
  logic [1:0] column_word;
  logic [1:0] column_field;
  logic [1:0] next_column_word;
  logic [1:0] next_column_field;

  assign next_column_word = column_field == 2'd2 ? column_word + 1'b1 : column_word;
  assign next_column_field = column_field == 2'd2 ? 2'd0 : column_field + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol <= '0;
      row <= '0;
      column <= '0;
      step_word <= '0;
      step_field <= '0;
      column_word <= '0;
      column_field <= '0;
    end else if (front_start) begin
      symbol <= '0;
      row <= '0;
      column <= '0;
      step_word <= '0;
      step_field <= '0;
      column_word <= '0;
      column_field <= '0;
    end else if (issue) begin
      if (symbol_end) begin
        symbol <= symbol + 1'b1;
      end
      if (row == 7'd95) begin
        row <= '0;
        column <= column + 1'b1;
        column_word <= next_column_word;
        column_field <= next_column_field;
        step_word <= 8'(next_column_word);
        step_field <= next_column_field;
      end else begin
        row <= row + 1'b1;
        step_word <= step_field == 2'd2 ? step_word + 8'd3 : step_word + 8'd2;
        step_field <= step_field == 2'd2 ? 2'd0 : step_field + 1'b1;
      end
    end
  end

  // Map j = 660 + u to the tail words. Code 1 holds u = 0 to 5 in fields 0
  // and 1 of words 220 to 222, code 2 holds u = 6 to 11 in fields 0 and 2.
  logic [1:0] tail_step;
  logic [3:0] tail_offset;
  logic [7:0] word;
  logic [1:0] field;

  assign tail_step = 2'(step_word - 8'd220);
  assign tail_offset = 4'(tail_step) * 4'd3 + 4'(step_field);

  always_comb begin
    if (step_word < 8'd220) begin
      word = step_word;
      field = step_field;
    end else begin
      word = 8'd220 + 8'(tail_offset[3:1]);
      if (!tail_offset[0]) begin
        field = 2'd0;
      end else if (tail_offset < 4'd6) begin
        field = 2'd1;
      end else begin
        field = 2'd2;
      end
    end
  end

  // Drive the write request from flops. Each field select drives its byte
  // of the mask, and bits 31 to 24 belong to the decisions, so they stay 0.
  logic [23:0] request_data;
  logic [2:0]  request_field;
  logic        final_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_demapper_enable <= 1'b0;
      llr_demapper_address <= '0;
      request_data <= '0;
      request_field <= '0;
      final_write <= 1'b0;
      front_done <= 1'b0;
    end else begin
      llr_demapper_enable <= issue;
      llr_demapper_address <= issue ? word : 8'd0;
      request_data <= issue ? 24'(pending_llr[7:0]) << (8 * field) : 24'd0;
      request_field <= issue ? 3'b001 << field : 3'b000;
      final_write <= issue & symbol_end & (symbol == 7'(LAST_SYMBOL));
      front_done <= final_write;
    end
  end

  assign llr_demapper_write = llr_demapper_enable;
  assign llr_demapper_write_data = {8'd0, request_data};
  assign llr_demapper_write_mask = {8'd0, {8{request_field[2]}}, {8{request_field[1]}}, {8{request_field[0]}}};

  // Check that the lanes carry consecutive indexes
  for (genvar l = 0; l < LANES; l++) begin : g_index_check
    lane_index: assert property (@(posedge clk) disable iff (!reset_n)
      transform_valid |-> transform_index[6*l +: 6] == 6'(LANES * transform_index[5:LANE_BITS] + l));
  end

  // Check that the writes keep to their slots
  slot_kept: assert property (@(posedge clk) disable iff (!reset_n)
    llr_demapper_enable |-> front_slot >= 6'(FIRST_SLOT));

  // Check that a symbol never overtakes the writes of the last one
  writes_in_time: assert property (@(posedge clk) disable iff (!reset_n)
    symbol_complete |-> !pending || (issue && symbol_end));

endmodule
