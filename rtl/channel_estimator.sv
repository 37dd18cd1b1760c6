// Channel estimator
module channel_estimator #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        front_start,
  input  logic        first_iteration,
  output logic        front_active,
  output logic [7:0]  front_window,
  output logic [5:0]  front_slot,
  output logic        estimate_enable,
  output logic        estimate_write,
  output logic [7:0]  estimate_address,
  output logic [63:0] estimate_write_data,
  // Ignore the lock bits and LLR fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] estimate_read_data,
  output logic        llr_estimator_enable,
  output logic        llr_estimator_write,
  output logic [7:0]  llr_estimator_address,
  output logic [31:0] llr_estimator_write_data,
  output logic [31:0] llr_estimator_write_mask,
  input  logic [31:0] llr_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        decided_valid,
  output logic [5:0]  decided_index,
  output logic        decided_sign,
  input  logic [2:0]  correlation_valid,
  input  logic [44:0] correlation_i,
  input  logic [44:0] correlation_q,
  output logic        weight_valid,
  output logic [23:0] weight_i,
  output logic [23:0] weight_q
);

  localparam int WINDOW = (LANES == 1) ? 64 : 32;
  localparam int LEAD = 16;
  localparam logic signed [7:0] LEAD_WINDOW = -8'sd3;
  localparam logic signed [7:0] FIRST_WINDOW = -8'sd2;
  localparam logic signed [7:0] FIRST_WEIGHT_WINDOW = -8'sd1;
  localparam logic signed [7:0] LAST_GATHER_WINDOW = 8'sd92;
  localparam logic signed [7:0] LAST_BURST_WINDOW = 8'sd93;
  localparam logic signed [7:0] LAST_WEIGHT_WINDOW = 8'sd94;
  localparam logic signed [7:0] LAST_WINDOW = 8'sd95;
  localparam logic signed [7:0] DRAIN_WINDOW = 8'sd96;
  localparam logic [7:0] CORRELATION_BASE = 8'd128;
  localparam logic [6:0] LAST_SYMBOL = 7'd95;
  localparam int DECISION_BIT = 24;

  // A register loaded in one of these slots shows its value in the next.
  localparam logic [5:0] GATHER_LAST_READ = 6'd6;
  localparam logic [5:0] GATHER_FIRST_DATA = 6'd3;
  localparam logic [5:0] GATHER_LAST_DATA = 6'd9;
  localparam logic [5:0] DECIDED_SEND = 6'd10;
  localparam logic [5:0] READ_PREVIOUS = 6'd21;
  localparam logic [5:0] READ_MIDDLE = 6'd22;
  localparam logic [5:0] WRITE_CORRELATION = 6'd24;
  localparam logic [5:0] READ_FOLLOWING = 6'd25;
  localparam logic [5:0] CORRELATION_ARRIVES = 6'd23;
  localparam logic [5:0] TAKE_PREVIOUS = 6'd24;
  localparam logic [5:0] TAKE_MIDDLE = 6'd25;
  localparam logic [5:0] WEIGHT_SEND = 6'd28;

  function automatic logic [7:0] stored_estimate(input logic [14:0] correlation);
    logic signed [11:0] shifted;
    shifted = 12'($signed(correlation) >>> 3);
    if (shifted > 12'sd127) begin
      return 8'sd127;
    end
    if (shifted < -12'sd127) begin
      return -8'sd127;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [7:0] smooth(input logic [7:0] previous, input logic [7:0] middle,
                                        input logic [7:0] following);
    logic signed [9:0] total;
    total = 10'($signed(previous)) + 10'($signed({middle, 1'b0})) + 10'($signed(following));
    return 8'(total >>> 2);
  endfunction

  // Count windows and slots
  logic signed [7:0] window;
  logic [5:0]        slot;
  logic              window_end;
  logic signed [7:0] next_window;
  logic [5:0]        next_slot;

  assign window_end = (window == LEAD_WINDOW) ? slot == 6'(LEAD - 1) : slot == 6'(WINDOW - 1);

  always_comb begin
    next_window = window;
    next_slot = slot + 6'd1;
    if (front_start) begin
      next_window = LEAD_WINDOW;
      next_slot = '0;
    end else if (window_end) begin
      next_slot = '0;
      if (window != DRAIN_WINDOW) begin
        next_window = window + 8'sd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window <= DRAIN_WINDOW;
      slot <= '0;
      front_active <= 1'b0;
    end else begin
      window <= next_window;
      slot <= next_slot;
      front_active <= next_window >= FIRST_WINDOW && next_window <= LAST_WINDOW;
    end
  end

  assign front_window = window;
  assign front_slot = slot;

  // Decode the window's work
  logic later;
  logic gather_window;
  logic burst_window;
  logic weight_window;

  assign later = !first_iteration;
  assign gather_window = later && window >= LEAD_WINDOW && window <= LAST_GATHER_WINDOW;
  assign burst_window = later && window >= FIRST_WINDOW && window <= LAST_BURST_WINDOW;
  assign weight_window = window >= FIRST_WEIGHT_WINDOW && window <= LAST_WEIGHT_WINDOW;

  // Clock of the symbol registers, gated below
  logic symbol_clock_enable;
  logic symbol_clk;

  // Step through the decided symbol's trellis words
  logic [6:0] gather_row;
  logic [7:0] gather_word;
  logic [1:0] gather_field;
  logic [1:0] column_word;
  logic [1:0] column_field;
  logic       gather_read;

  assign gather_read = gather_window && slot <= GATHER_LAST_READ;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gather_row <= '0;
      gather_word <= '0;
      gather_field <= '0;
      column_word <= '0;
      column_field <= '0;
    end else if (front_start) begin
      gather_row <= '0;
      gather_word <= '0;
      gather_field <= '0;
      column_word <= '0;
      column_field <= '0;
    end else if (gather_read) begin
      if (gather_row == LAST_SYMBOL) begin
        gather_row <= '0;
        if (column_field == 2'd2) begin
          column_field <= 2'd0;
          column_word <= column_word + 2'd1;
          gather_field <= 2'd0;
          gather_word <= 8'(column_word) + 8'd1;
        end else begin
          column_field <= column_field + 2'd1;
          gather_field <= column_field + 2'd1;
          gather_word <= 8'(column_word);
        end
      end else begin
        gather_row <= gather_row + 7'd1;
        if (gather_field == 2'd2) begin
          gather_field <= 2'd0;
          gather_word <= gather_word + 8'd3;
        end else begin
          gather_field <= gather_field + 2'd1;
          gather_word <= gather_word + 8'd2;
        end
      end
    end
  end

  // Map the tail bits to their words
  logic [7:0] decision_address;
  logic [1:0] decision_field;

  always_comb begin
    decision_address = gather_word;
    decision_field = gather_field;
    if (gather_word >= 8'd220) begin
      case ({gather_word[1:0], gather_field})
        4'b00_00: {decision_address, decision_field} = {8'd220, 2'd0};
        4'b00_01: {decision_address, decision_field} = {8'd220, 2'd1};
        4'b00_10: {decision_address, decision_field} = {8'd221, 2'd0};
        4'b01_00: {decision_address, decision_field} = {8'd221, 2'd1};
        4'b01_01: {decision_address, decision_field} = {8'd222, 2'd0};
        4'b01_10: {decision_address, decision_field} = {8'd222, 2'd1};
        4'b10_00: {decision_address, decision_field} = {8'd223, 2'd0};
        4'b10_01: {decision_address, decision_field} = {8'd223, 2'd2};
        4'b10_10: {decision_address, decision_field} = {8'd224, 2'd0};
        4'b11_00: {decision_address, decision_field} = {8'd224, 2'd2};
        4'b11_01: {decision_address, decision_field} = {8'd225, 2'd0};
        default:  {decision_address, decision_field} = {8'd225, 2'd2};
      endcase
    end
  end

  // Read the decision bits
  logic [1:0] field_tag [3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_estimator_enable <= 1'b0;
      llr_estimator_address <= '0;
    end else begin
      llr_estimator_enable <= gather_read;
      llr_estimator_address <= gather_read ? decision_address : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      field_tag[0] <= '0;
      field_tag[1] <= '0;
      field_tag[2] <= '0;
    end else begin
      field_tag[0] <= decision_field;
      field_tag[1] <= field_tag[0];
      field_tag[2] <= field_tag[1];
    end
  end

  assign llr_estimator_write = 1'b0;
  assign llr_estimator_write_data = '0;
  assign llr_estimator_write_mask = '0;

  // Gather the seven bits of the decided symbol
  logic [3:0] decision_fields;
  logic [6:0] decided_bits;

  // Pad to four entries, so that no field tag reads past the end
  assign decision_fields = {1'b0, llr_read_data[DECISION_BIT +: 3]};

  always_ff @(posedge symbol_clk) begin
    if (gather_window && slot >= GATHER_FIRST_DATA && slot <= GATHER_LAST_DATA) begin
      decided_bits <= {decision_fields[field_tag[2]], decided_bits[6:1]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= gather_window && slot == DECIDED_SEND;
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (gather_window && slot == DECIDED_SEND) begin
      decided_index <= decided_bits[5:0];
      decided_sign <= decided_bits[6];
    end
  end

  // Register the correlations
  logic [14:0] held_i [3];
  logic [14:0] held_q [3];

  for (genvar finger = 0; finger < 3; finger++) begin : g_held
    always_ff @(posedge symbol_clk) begin
      if (correlation_valid[finger]) begin
        held_i[finger] <= correlation_i[15 * finger +: 15];
        held_q[finger] <= correlation_q[15 * finger +: 15];
      end
    end
  end

  // Address the estimates memory
  logic              read_previous;
  logic              read_middle;
  logic              write_correlation;
  logic              read_following;
  logic signed [7:0] symbol_previous;
  logic signed [7:0] symbol_middle;
  logic signed [7:0] symbol_following;
  logic [63:0]       correlation_word;

  assign read_previous = later && weight_window && slot == READ_PREVIOUS;
  assign read_middle = later && weight_window && slot == READ_MIDDLE;
  assign write_correlation = burst_window && slot == WRITE_CORRELATION;
  assign read_following = weight_window && slot == READ_FOLLOWING;
  assign symbol_previous = window < 8'sd0 ? 8'sd0 : window;
  assign symbol_middle = window + 8'sd1;
  assign symbol_following = window >= LAST_WEIGHT_WINDOW ? 8'(LAST_SYMBOL) : window + 8'sd2;

  always_comb begin
    correlation_word = '0;
    for (int finger = 0; finger < 3; finger++) begin
      correlation_word[16 * finger +: 8] = stored_estimate(held_i[finger]);
      correlation_word[16 * finger + 8 +: 8] = stored_estimate(held_q[finger]);
    end
  end

  // Gate the symbol registers
  // They load only in a few slots of each window. The write data returns to
  // zero after each write, because the estimates memory merges its two
  // writers by OR, so its gate also opens in the cycle after a write.
  assign symbol_clock_enable = write_correlation
                             | estimate_write
                             | (|correlation_valid)
                             | (gather_window && slot >= GATHER_FIRST_DATA && slot <= DECIDED_SEND)
                             | (weight_window && (slot == TAKE_PREVIOUS || slot == TAKE_MIDDLE || slot == WEIGHT_SEND))
                             | ~reset_n;

  clock_gate u_symbol_clock_gate (
    .clk       (clk),
    .enable    (symbol_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_write_data <= '0;
    end else begin
      estimate_write_data <= write_correlation ? correlation_word : 64'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_enable <= 1'b0;
      estimate_write <= 1'b0;
      estimate_address <= '0;
    end else begin
      estimate_enable <= read_previous || read_middle || write_correlation || read_following;
      estimate_write <= write_correlation;
      if (read_previous) begin
        estimate_address <= CORRELATION_BASE | symbol_previous;
      end else if (read_middle) begin
        estimate_address <= CORRELATION_BASE | symbol_middle;
      end else if (write_correlation) begin
        estimate_address <= CORRELATION_BASE | symbol_following;
      end else if (read_following && first_iteration) begin
        estimate_address <= symbol_middle;
      end else if (read_following) begin
        estimate_address <= CORRELATION_BASE | symbol_following;
      end else begin
        estimate_address <= '0;
      end
    end
  end

  // Keep the two earlier estimates
  logic [47:0] estimate_previous;
  logic [47:0] estimate_middle;

  always_ff @(posedge symbol_clk) begin
    if (later && weight_window && slot == TAKE_PREVIOUS) begin
      estimate_previous <= estimate_read_data[47:0];
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (later && weight_window && slot == TAKE_MIDDLE) begin
      estimate_middle <= estimate_read_data[47:0];
    end
  end

  // Smooth and send the weights
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= weight_window && slot == WEIGHT_SEND;
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (weight_window && slot == WEIGHT_SEND) begin
      for (int finger = 0; finger < 3; finger++) begin
        if (first_iteration) begin
          weight_i[8 * finger +: 8] <= estimate_read_data[16 * finger +: 8];
          weight_q[8 * finger +: 8] <= estimate_read_data[16 * finger + 8 +: 8];
        end else begin
          weight_i[8 * finger +: 8] <= smooth(estimate_previous[16 * finger +: 8],
                                              estimate_middle[16 * finger +: 8],
                                              estimate_read_data[16 * finger +: 8]);
          weight_q[8 * finger +: 8] <= smooth(estimate_previous[16 * finger + 8 +: 8],
                                              estimate_middle[16 * finger + 8 +: 8],
                                              estimate_read_data[16 * finger + 8 +: 8]);
        end
      end
    end
  end

  // The finger units run in lockstep, so every correlation lands in one slot.
  correlation_in_slot : assert property (@(posedge clk) disable iff (!reset_n)
    |correlation_valid |-> correlation_valid == 3'b111 && slot == CORRELATION_ARRIVES);

endmodule
