// Fast Hadamard transform
module hadamard_transform #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  combined_valid,
  input  logic                  combined_first,
  input  logic [LANES*12-1:0]   combined,
  output logic                  transform_valid,
  output logic                  transform_first,
  output logic                  transform_last,
  output logic [LANES*6-1:0]    transform_index,
  output logic [LANES*18-1:0]   transform_value
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int STAGES = 6 - LANE_BITS;
  localparam int CYCLES = 64 / LANES;
  localparam int CROSS_WIDTH = 12 + LANE_BITS;

  // Keep the lane values in packed arrays, because synthesis and the RTL reader
  // of the sign-off check give the bits of an unpacked array different names.
  logic                              cross_valid;
  logic                              cross_first;
  logic [LANES-1:0][CROSS_WIDTH-1:0] cross_value;

  // Form the butterflies across the lanes, one lane bit a register step
  if (LANE_BITS == 0) begin : g_no_cross
    assign cross_valid = combined_valid;
    assign cross_first = combined_first;
    assign cross_value[0] = combined;
  end else begin : g_cross
    for (genvar b = 0; b <= LANE_BITS; b++) begin : g_level
      logic                              valid;
      logic                              first;
      logic [LANES-1:0][CROSS_WIDTH-1:0] value;

      if (b == 0) begin : g_input
        assign valid = combined_valid;
        assign first = combined_first;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
          assign value[l] = CROSS_WIDTH'($signed(combined[12*l +: 12]));
        end
      end else begin : g_butterfly
        for (genvar l = 0; l < LANES; l++) begin : g_lane
          if (((l >> (b - 1)) & 1) == 0) begin : g_sum
            always_ff @(posedge clk) begin
              value[l] <= g_level[b-1].value[l] + g_level[b-1].value[l + (1 << (b - 1))];
            end
          end else begin : g_difference
            always_ff @(posedge clk) begin
              value[l] <= g_level[b-1].value[l - (1 << (b - 1))] - g_level[b-1].value[l];
            end
          end
        end

        always_ff @(posedge clk or negedge reset_n) begin
          if (!reset_n) begin
            valid <= 1'b0;
            first <= 1'b0;
          end else begin
            valid <= g_level[b-1].valid;
            first <= g_level[b-1].first;
          end
        end
      end
    end

    assign cross_valid = g_level[LANE_BITS].valid;
    assign cross_first = g_level[LANE_BITS].first;
    assign cross_value = g_level[LANE_BITS].value;
  end

  // Each stage pairs chips DELAY cycles apart. A symbol must arrive in
  // consecutive cycles, because the pairing is fixed by the delay line.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DELAY = CYCLES >> (s + 1);
    localparam int IN_WIDTH = CROSS_WIDTH + s;
    localparam int OUT_WIDTH = IN_WIDTH + 1;
    localparam int COUNT_WIDTH = STAGES - s;

    logic                            in_valid;
    logic                            in_first;
    logic [LANES-1:0][IN_WIDTH-1:0]  in_value;
    logic [COUNT_WIDTH-1:0]          count;
    logic [COUNT_WIDTH-1:0]          position;
    logic [COUNT_WIDTH-1:0]          next_count;
    logic [LANES-1:0]                take_sum;
    logic [LANES-1:0]                store_difference;
    logic [DELAY-1:0]                valid_line;
    logic [DELAY-1:0]                first_line;
    logic                            out_valid;
    logic                            out_first;
    logic [LANES-1:0][OUT_WIDTH-1:0] out_value;

    if (s == 0) begin : g_head
      assign in_valid = cross_valid;
      assign in_first = cross_first;
      assign in_value = cross_value;
    end else begin : g_tail
      assign in_valid = g_stage[s-1].out_valid;
      assign in_first = g_stage[s-1].out_first;
      assign in_value = g_stage[s-1].out_value;
    end

    // Track the position within the symbol
    assign position = in_first ? '0 : count;
    assign next_count = in_valid ? position + 1'b1 : count;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= next_count;
      end
    end

    // Decode the second half a cycle ahead, with a copy for each lane and
    // use to keep the loads small. The top bit of the count equals that of
    // the position only while symbols arrive unbroken, as checked below.
    for (genvar l = 0; l < LANES; l++) begin : g_select
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          take_sum[l] <= 1'b0;
          store_difference[l] <= 1'b0;
        end else begin
          take_sum[l] <= next_count[COUNT_WIDTH-1];
          store_difference[l] <= next_count[COUNT_WIDTH-1];
        end
      end
    end

    // Delay the tags with the samples
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_line <= '0;
        first_line <= '0;
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end else begin
        for (int i = DELAY - 1; i > 0; i--) begin
          valid_line[i] <= valid_line[i-1];
          first_line[i] <= first_line[i-1];
        end
        valid_line[0] <= in_valid;
        first_line[0] <= in_first;
        out_valid <= valid_line[DELAY-1];
        out_first <= first_line[DELAY-1];
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [DELAY-1:0][OUT_WIDTH-1:0] line;
      logic signed [OUT_WIDTH-1:0]     sample;
      logic signed [OUT_WIDTH-1:0]     sum;
      logic signed [OUT_WIDTH-1:0]     difference;

      // Pair each sample with the one stored DELAY cycles ago
      assign sample = OUT_WIDTH'($signed(in_value[l]));
      assign sum = line[DELAY-1] + sample;
      assign difference = line[DELAY-1] - sample;

      always_ff @(posedge clk) begin
        for (int i = DELAY - 1; i > 0; i--) begin
          line[i] <= line[i-1];
        end
        line[0] <= store_difference[l] ? difference : sample;
        out_value[l] <= take_sum[l] ? sum : line[DELAY-1];
      end
    end

    // Check that each symbol arrives unbroken
    if (s == 0) begin : g_check
      symbol_unbroken: assert property (@(posedge clk) disable iff (!reset_n)
        count != '0 |-> in_valid && !in_first);

      symbol_aligned: assert property (@(posedge clk) disable iff (!reset_n)
        in_valid && count == '0 |-> in_first);
    end
  end

  // The last stage delays by one cycle, so its tag line already holds the
  // tags of the next output. Number the outputs from them.
  localparam int LAST = STAGES - 1;

  logic              next_valid;
  logic              next_first;
  logic [LAST:0]     output_position;
  logic [LAST:0]     next_position;

  assign next_valid = g_stage[LAST].valid_line[0];
  assign next_first = g_stage[LAST].first_line[0];
  assign next_position = next_first ? '0 : output_position + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_position <= '0;
      transform_last <= 1'b0;
    end else begin
      if (next_valid) begin
        output_position <= next_position;
      end
      transform_last <= next_valid & (next_position == STAGES'(CYCLES - 1));
    end
  end

  assign transform_valid = g_stage[LAST].out_valid;
  assign transform_first = g_stage[LAST].out_first;

  for (genvar l = 0; l < LANES; l++) begin : g_output
    assign transform_index[6*l +: 6] = (6'(output_position) << LANE_BITS) | 6'(l);
    assign transform_value[18*l +: 18] = g_stage[LAST].out_value[l];
  end

endmodule
