// Max-log-MAP SISO decoder
module siso_decoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        decoder_start,
  input  logic        first_iteration,
  output logic        decoder_done,

  output logic        llr_decoder_enable,
  output logic        llr_decoder_write,
  output logic [7:0]  llr_decoder_address,
  output logic [31:0] llr_decoder_write_data,
  output logic [31:0] llr_decoder_write_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] llr_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        metric_enable,
  output logic        metric_write,
  output logic [7:0]  metric_address,
  output logic [63:0] metric_write_data,
  input  logic [63:0] metric_read_data,

  output logic        ext_decoder_a_enable,
  output logic        ext_decoder_a_write,
  output logic [7:0]  ext_decoder_a_address,
  output logic [15:0] ext_decoder_a_write_data,
  output logic [15:0] ext_decoder_a_write_mask,
  input  logic [15:0] ext_a_read_data,

  output logic        ext_decoder_b_enable,
  output logic        ext_decoder_b_write,
  output logic [7:0]  ext_decoder_b_address,
  output logic [15:0] ext_decoder_b_write_data,
  output logic [15:0] ext_decoder_b_write_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] ext_b_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]  decision_index,
  output logic [2:0]  held_decisions
);

  // Every stage is scheduled from the cycle counter of the running code.
  // Forward step k is issued in cycle k and backward step k in cycle
  // 447 - k, so a stage that lies d cycles behind the issue sees forward
  // step cycle - d and backward step 447 + d - cycle. The two idle issue
  // cycles between the directions let the forward distances of steps 221
  // and 222 reach the memory before the backward recursion reads them.
  localparam logic [8:0] LAST_STEP = 9'd222;
  localparam logic [8:0] LAST_INFO = 9'd219;
  localparam logic [8:0] LAST_WORD = 9'd225;
  localparam logic [8:0] BACKWARD_BASE = 9'd447;

  // stage delays from the issue cycle
  localparam logic [8:0] BRANCH_DELAY = 9'd3;
  localparam logic [8:0] ACS_DELAY = 9'd4;
  localparam logic [8:0] METRIC_READ_DELAY = 9'd4;
  localparam logic [8:0] METRIC_WRITE_DELAY = 9'd6;
  localparam logic [8:0] DECISION_DELAY = 9'd10;
  localparam logic [8:0] EXTRINSIC_DELAY = 9'd12;

  // cycle numbers derived from the delays
  localparam logic [8:0] BACKWARD_FIRST = BACKWARD_BASE - LAST_STEP;
  localparam logic [8:0] TAIL_FIRST = LAST_INFO + 9'd1 + BRANCH_DELAY;
  localparam logic [8:0] TAIL_LAST = BACKWARD_BASE + BRANCH_DELAY - LAST_INFO - 9'd1;
  localparam logic [8:0] FORWARD_LOAD = ACS_DELAY - 9'd1;
  localparam logic [8:0] BACKWARD_LOAD = BACKWARD_FIRST + ACS_DELAY - 9'd1;
  localparam logic [8:0] METRIC_WRITE_LAST = METRIC_WRITE_DELAY + LAST_STEP;
  localparam logic [8:0] METRIC_READ_FIRST = BACKWARD_FIRST + METRIC_READ_DELAY;
  localparam logic [8:0] METRIC_READ_LAST = BACKWARD_BASE + METRIC_READ_DELAY;
  localparam logic [8:0] DECISION_FIRST = BACKWARD_FIRST + DECISION_DELAY;
  localparam logic [8:0] DECISION_LAST = BACKWARD_BASE + DECISION_DELAY;
  localparam logic [8:0] EXTRINSIC_FIRST = BACKWARD_BASE + EXTRINSIC_DELAY - LAST_INFO;
  localparam logic [8:0] EXTRINSIC_LAST = BACKWARD_BASE + EXTRINSIC_DELAY;
  localparam logic [8:0] INTERLEAVER_BACKWARD = BACKWARD_BASE - LAST_INFO - 9'd1;
  localparam logic [8:0] CODE_1_LAST = EXTRINSIC_LAST;
  localparam logic [8:0] CODE_2_LAST = EXTRINSIC_LAST + 9'd1;

  localparam logic [11:0] METRIC_START = 12'hE00;

  function automatic int next_state(int state, int bit_in);
    int feedback;
    feedback = bit_in ^ ((state >> 1) & 1) ^ (state & 1);
    return 4 * feedback + 2 * ((state >> 2) & 1) + ((state >> 1) & 1);
  endfunction

  function automatic int parity_bit(int state, int bit_in);
    int feedback;
    feedback = bit_in ^ ((state >> 1) & 1) ^ (state & 1);
    return feedback ^ ((state >> 2) & 1) ^ (state & 1);
  endfunction

  function automatic logic [7:0] below_255(logic [11:0] upper, logic [11:0] lower);
    logic [11:0] difference;
    difference = upper - lower;
    return (difference[11:8] != 4'd0) ? 8'd255 : difference[7:0];
  endfunction

  // Synthesis builds a plain difference as a ripple chain when it expects
  // layout to mend the path, which the recursion and the normalization
  // cannot afford. The two functions below spell out a carry tree of four
  // levels instead.

  // Sign bit of first + second + third + 1, modulo 4096, from one
  // carry-save level and a tree for the carry into bit 11
  function automatic logic sign_of_sum(logic [11:0] first, logic [11:0] second, logic [11:0] third);
    logic [11:0] partial;
    logic [11:0] carry;
    logic [10:0] group_generate;
    logic [10:0] group_propagate;
    partial = first ^ second ^ third;
    carry = {(first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]),
             1'b1};
    group_generate = partial[10:0] & carry[10:0];
    group_propagate = partial[10:0] | carry[10:0];
    for (int width = 1; width < 11; width = 2 * width) begin
      for (int low = 0; low + width < 11; low = low + 2 * width) begin
        group_generate[low] = group_generate[low + width]
                              | (group_propagate[low + width] & group_generate[low]);
        group_propagate[low] = group_propagate[low + width] & group_propagate[low];
      end
    end
    return partial[11] ^ carry[11] ^ group_generate[0];
  endfunction

  // Difference upper - lower, modulo 4096, with every carry from a
  // prefix tree
  function automatic logic [11:0] difference_tree(logic [11:0] upper, logic [11:0] lower);
    logic [11:0] half_sum;
    logic [11:0] carry_generate;
    logic [11:0] carry_propagate;
    logic [3:0]  below;
    half_sum = upper ^ ~lower;
    carry_generate = upper & ~lower;
    carry_propagate = upper | ~lower;
    carry_generate[0] = carry_propagate[0];
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 11; bit_index >= 0; bit_index--) begin
        if (((bit_index >> level) & 1) == 1) begin
          below = 4'(((bit_index >> level) << level) - 1);
          carry_generate[bit_index] = carry_generate[bit_index]
                                      | (carry_propagate[bit_index] & carry_generate[below]);
          carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[below];
        end
      end
    end
    return half_sum ^ {carry_generate[10:0], 1'b1};
  endfunction

  function automatic logic [7:0] add_255(logic [7:0] first, logic [7:0] second);
    logic [8:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // state of the m-th branch with input bit_in and parity parity_in
  function automatic int branch_state(int bit_in, int parity_in, int m);
    int found;
    found = 0;
    for (int state = 0; state < 8; state++) begin
      if (parity_bit(state, bit_in) == parity_in) begin
        if (found == m) begin
          return state;
        end
        found++;
      end
    end
    return 0;
  endfunction

  function automatic logic signed [9:0] larger_total(logic signed [9:0] first,
                                                      logic signed [9:0] second);
    return (first >= second) ? first : second;
  endfunction

  function automatic logic signed [10:0] larger_sum(logic signed [10:0] first,
                                                     logic signed [10:0] second);
    return (first >= second) ? first : second;
  endfunction

  function automatic logic signed [7:0] saturate_8(logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end else if (value < -10'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  logic       running;
  logic       second_code;
  logic [8:0] cycle;
  logic       running_next;
  logic       second_next;
  logic [8:0] cycle_next;

  // Half-pass counter
  always_comb begin
    running_next = running;
    second_next = second_code;
    cycle_next = cycle + 9'd1;
    if (!running) begin
      running_next = decoder_start;
      second_next = 1'b0;
      cycle_next = 9'd0;
    end else if (!second_code && cycle == CODE_1_LAST) begin
      second_next = 1'b1;
      cycle_next = 9'd0;
    end else if (second_code && cycle == CODE_2_LAST) begin
      running_next = 1'b0;
      second_next = 1'b0;
      cycle_next = 9'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      second_code <= 1'b0;
      cycle <= 9'd0;
      decoder_done <= 1'b0;
    end else begin
      running <= running_next;
      second_code <= second_next;
      cycle <= cycle_next;
      decoder_done <= running && !running_next;
    end
  end

  // Decode the schedule from the next count, so that every select and
  // address of the stages below leaves a register.
  logic       issue_due;
  logic [7:0] issue_step;
  logic       branch_second;
  logic       branch_field;
  logic       branch_apriori;
  logic       acs_load;
  logic       acs_backward;
  logic       metric_write_due;
  logic [7:0] metric_write_step;
  logic       metric_read_due;
  logic [7:0] metric_read_step;
  logic       decision_due;
  logic       tail_decision_due;
  logic       extrinsic_due;
  logic [7:0] extrinsic_step;
  logic       issue_interleaver_start;
  logic       issue_interleaver_backward;
  logic       issue_interleaver_advance;
  logic       write_interleaver_start;
  logic       write_interleaver_advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_due <= 1'b0;
      issue_step <= 8'd0;
      branch_second <= 1'b0;
      branch_field <= 1'b0;
      branch_apriori <= 1'b0;
      acs_load <= 1'b0;
      acs_backward <= 1'b0;
      metric_write_due <= 1'b0;
      metric_write_step <= 8'd0;
      metric_read_due <= 1'b0;
      metric_read_step <= 8'd0;
      decision_due <= 1'b0;
      tail_decision_due <= 1'b0;
      extrinsic_due <= 1'b0;
      extrinsic_step <= 8'd0;
      issue_interleaver_start <= 1'b0;
      issue_interleaver_backward <= 1'b0;
      issue_interleaver_advance <= 1'b0;
      write_interleaver_start <= 1'b0;
      write_interleaver_advance <= 1'b0;
    end else begin
      issue_due <= running_next && (cycle_next <= LAST_STEP
                                    || (cycle_next >= BACKWARD_FIRST && cycle_next <= BACKWARD_BASE));
      issue_step <= (cycle_next <= LAST_STEP) ? cycle_next[7:0] : 8'(BACKWARD_BASE - cycle_next);

      branch_second <= second_next;
      branch_field <= second_next && !(cycle_next >= TAIL_FIRST && cycle_next <= TAIL_LAST);
      branch_apriori <= !second_next && !first_iteration && !(cycle_next >= TAIL_FIRST && cycle_next <= TAIL_LAST);

      acs_load <= running_next && (cycle_next == FORWARD_LOAD || cycle_next == BACKWARD_LOAD);
      acs_backward <= cycle_next >= BACKWARD_LOAD;

      metric_write_due <= running_next && cycle_next >= METRIC_WRITE_DELAY && cycle_next <= METRIC_WRITE_LAST;
      metric_write_step <= 8'(cycle_next - METRIC_WRITE_DELAY);
      metric_read_due <= running_next && cycle_next >= METRIC_READ_FIRST && cycle_next <= METRIC_READ_LAST;
      metric_read_step <= 8'(METRIC_READ_LAST - cycle_next);
      decision_due <= running_next && cycle_next >= DECISION_FIRST && cycle_next <= DECISION_LAST;
      tail_decision_due <= running_next && cycle_next >= DECISION_FIRST
                           && cycle_next < DECISION_FIRST + LAST_STEP - LAST_INFO;
      extrinsic_due <= running_next && cycle_next >= EXTRINSIC_FIRST && cycle_next <= EXTRINSIC_LAST;
      extrinsic_step <= 8'(EXTRINSIC_LAST - cycle_next);

      // restart the issue interleaver before each direction of code 2
      issue_interleaver_start <= running_next && ((!second_next && cycle_next == CODE_1_LAST)
                                                  || (second_next && cycle_next == INTERLEAVER_BACKWARD));
      issue_interleaver_backward <= second_next && cycle_next > LAST_STEP;
      issue_interleaver_advance <= running_next && second_next
                                   && (cycle_next < LAST_INFO
                                       || (cycle_next > INTERLEAVER_BACKWARD && cycle_next < BACKWARD_BASE));
      write_interleaver_start <= running_next && second_next && cycle_next == EXTRINSIC_FIRST - 9'd1;
      write_interleaver_advance <= running_next && second_next
                                   && cycle_next >= EXTRINSIC_FIRST && cycle_next < EXTRINSIC_LAST;
    end
  end

  // Issue stage
  logic       issue_tail;
  logic       issue_extrinsic;
  logic [7:0] issue_llr_address;
  logic [7:0] issue_interleaved;
  logic [7:0] issue_extrinsic_address;

  assign issue_tail = issue_step > LAST_INFO[7:0];

  // code 2 takes its tail from words 223 to 225
  assign issue_llr_address = (second_code && issue_tail) ? issue_step + 8'd3 : issue_step;

  // code 1 reads no a priori in the first iteration
  assign issue_extrinsic = issue_due && !issue_tail && (second_code || !first_iteration);
  assign issue_extrinsic_address = second_code ? issue_interleaved : issue_step;

  turbo_interleaver u_issue_interleaver (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (issue_interleaver_start),
    .backward (issue_interleaver_backward),
    .advance  (issue_interleaver_advance),
    .address  (issue_interleaved)
  );

  // Read requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_decoder_enable <= 1'b0;
      llr_decoder_address <= 8'd0;
      ext_decoder_a_enable <= 1'b0;
      ext_decoder_a_address <= 8'd0;
    end else begin
      llr_decoder_enable <= issue_due;
      llr_decoder_address <= issue_due ? issue_llr_address : 8'd0;
      ext_decoder_a_enable <= issue_extrinsic;
      ext_decoder_a_address <= issue_extrinsic ? issue_extrinsic_address : 8'd0;
    end
  end

  assign llr_decoder_write = 1'b0;
  assign llr_decoder_write_data = 32'd0;
  assign llr_decoder_write_mask = 32'd0;
  assign ext_decoder_a_write = 1'b0;
  assign ext_decoder_a_write_data = 16'd0;
  assign ext_decoder_a_write_mask = 16'd0;

  // Branch stage
  logic signed [7:0] channel_llr;
  logic signed [7:0] parity_llr;
  logic signed [7:0] apriori_llr;
  logic signed [8:0] systematic;

  assign channel_llr = llr_read_data[7:0];
  assign parity_llr = branch_second ? llr_read_data[23:16] : llr_read_data[15:8];
  assign apriori_llr = branch_apriori ? ext_a_read_data[15:8] : 8'sd0;

  // code 2 takes field 1 of the extrinsic word as its systematic input
  assign systematic = branch_field ? 9'(signed'(ext_a_read_data[7:0])) : 9'(channel_llr) + 9'(apriori_llr);

  logic signed [8:0] branch_systematic;
  logic signed [7:0] branch_parity;
  logic signed [9:0] branch_sum;
  logic signed [9:0] branch_difference;
  logic signed [9:0] branch_sum_negated;
  logic signed [9:0] branch_difference_negated;

  // Negate the compare offsets here, so that the recursion only adds them
  always_ff @(posedge clk) begin
    branch_systematic <= systematic;
    branch_parity <= parity_llr;
    branch_sum <= 10'(systematic) + 10'(parity_llr);
    branch_difference <= 10'(systematic) - 10'(parity_llr);
    branch_sum_negated <= -10'(systematic) - 10'(parity_llr);
    branch_difference_negated <= 10'(parity_llr) - 10'(systematic);
  end

  // Delay the branch inputs to the extrinsic and decision stages
  logic signed [8:0] systematic_delay [6];
  logic signed [7:0] parity_delay [6];
  logic signed [7:0] channel_delay [9];

  always_ff @(posedge clk) begin
    systematic_delay[0] <= branch_systematic;
    parity_delay[0] <= branch_parity;
    channel_delay[0] <= channel_llr;
    for (int i = 1; i < 6; i++) begin
      systematic_delay[i] <= systematic_delay[i - 1];
      parity_delay[i] <= parity_delay[i - 1];
    end
    for (int i = 1; i < 9; i++) begin
      channel_delay[i] <= channel_delay[i - 1];
    end
  end

  // Add-compare-select
  logic [11:0] state_metric [8];
  logic [11:0] forward_next [8];
  logic [11:0] backward_next [8];
  logic [11:0] systematic_wide;
  logic [11:0] parity_wide;
  logic [11:0] sum_wide;
  logic [11:0] difference_wide;
  logic [11:0] sum_negated_wide;
  logic [11:0] difference_negated_wide;

  assign systematic_wide = 12'(branch_systematic);
  assign parity_wide = 12'(branch_parity);
  assign sum_wide = 12'(branch_sum);
  assign difference_wide = 12'(branch_difference);
  assign sum_negated_wide = 12'(branch_sum_negated);
  assign difference_negated_wide = 12'(branch_difference_negated);

  // Butterfly m joins states 2m and 2m + 1 to states m and m + 4, and the
  // backward recursion runs the same butterflies, because the two branch
  // metrics are symmetric. Register r holds state r going forward and state
  // 4 (r mod 2) + r div 2 going backward, so that both directions read
  // registers 2m and 2m + 1 and only the writes are switched.
  for (genvar m = 0; m < 4; m++) begin : g_butterfly
    localparam int BACKWARD_0 = 2 * ((2 * m) % 4) + (2 * m) / 4;
    localparam int BACKWARD_1 = 2 * ((2 * m + 1) % 4) + (2 * m + 1) / 4;

    logic [11:0] metric_0;
    logic [11:0] metric_1;
    logic [11:0] straight;
    logic [11:0] crossed;
    logic [11:0] offset;
    logic [11:0] offset_negated;
    logic        first_lower_0;
    logic        first_lower_1;
    logic [11:0] survivor_0;
    logic [11:0] survivor_1;

    assign metric_0 = state_metric[2*m];
    assign metric_1 = state_metric[2*m+1];

    // Select the branch metrics of this butterfly. The compare adds their
    // difference to the metric difference, so it runs beside the two adds
    // and not after them.
    if (m == 0) begin : g_metrics
      assign straight = sum_wide;
      assign crossed = 12'd0;
      assign offset = sum_wide;
      assign offset_negated = sum_negated_wide;
    end else if (m == 1) begin : g_metrics
      assign straight = parity_wide;
      assign crossed = systematic_wide;
      assign offset = difference_negated_wide;
      assign offset_negated = difference_wide;
    end else if (m == 2) begin : g_metrics
      assign straight = systematic_wide;
      assign crossed = parity_wide;
      assign offset = difference_wide;
      assign offset_negated = difference_negated_wide;
    end else begin : g_metrics
      assign straight = 12'd0;
      assign crossed = sum_wide;
      assign offset = sum_negated_wide;
      assign offset_negated = sum_wide;
    end

    assign first_lower_0 = sign_of_sum(metric_0, ~metric_1, offset);
    assign first_lower_1 = sign_of_sum(metric_0, ~metric_1, offset_negated);

    // Keep the four sums apart, so that synthesis does not share one adder
    // behind the select, which would put a second carry chain in the loop.
    (* keep *) logic [11:0] sum_0_straight;
    (* keep *) logic [11:0] sum_0_crossed;
    (* keep *) logic [11:0] sum_1_straight;
    (* keep *) logic [11:0] sum_1_crossed;

    assign sum_0_straight = metric_0 + straight;
    assign sum_0_crossed = metric_0 + crossed;
    assign sum_1_straight = metric_1 + straight;
    assign sum_1_crossed = metric_1 + crossed;
    assign survivor_0 = first_lower_0 ? sum_1_crossed : sum_0_straight;
    assign survivor_1 = first_lower_1 ? sum_1_straight : sum_0_crossed;

    assign forward_next[m] = survivor_0;
    assign forward_next[m+4] = survivor_1;
    assign backward_next[BACKWARD_0] = survivor_0;
    assign backward_next[BACKWARD_1] = survivor_1;
  end

  // The recursion runs in every cycle, and the cycles outside a recursion
  // leave values that the next load replaces.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (acs_load) begin
        state_metric[s] <= (s == 0) ? 12'd0 : METRIC_START;
      end else begin
        state_metric[s] <= acs_backward ? backward_next[s] : forward_next[s];
      end
    end
  end

  // Normalization keeps no copy of the metrics. The first stage passes on
  // the better metric of each pair and the distance of the other below it.
  // The second compares the four pair maxima with each other at once and
  // finds the distance of each below the best. The last adds the two
  // distances of every state, limited to 255, which equals its limited
  // distance below the best.

  // Normalization, best of each pair
  logic [11:0] pair_best [4];
  logic        pair_first_lower [4];
  logic [7:0]  pair_loser_below [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic first_lower;

    assign first_lower = 1'((state_metric[2*i] - state_metric[2*i+1]) >> 11);

    always_ff @(posedge clk) begin
      pair_best[i] <= first_lower ? state_metric[2*i+1] : state_metric[2*i];
      pair_first_lower[i] <= first_lower;
      pair_loser_below[i] <= first_lower ? below_255(state_metric[2*i+1], state_metric[2*i])
                                         : below_255(state_metric[2*i], state_metric[2*i+1]);
    end
  end

  // Normalization, distance of each pair below the best. A pair leads when
  // no other pair lies above it. Pairs that tie for the lead give the same
  // distances, so their terms can be merged by OR.
  logic [11:0] pair_difference [4][4];
  logic        pair_leads [4];
  logic [7:0]  pair_distance [4];
  logic        pair_lower_late [4];
  logic [7:0]  pair_loser_late [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_leads[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        pair_difference[i][j] = 12'd0;
        if (j != i) begin
          pair_difference[i][j] = difference_tree(pair_best[i], pair_best[j]);
          pair_leads[i] = pair_leads[i] & !pair_difference[i][j][11];
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair_distance
    logic [7:0] terms [4];

    // Take the distance below each leading pair, limited to 255
    for (genvar j = 0; j < 4; j++) begin : g_term
      if (j == i) begin : g_same
        assign terms[j] = 8'd0;
      end else begin : g_other
        assign terms[j] = !pair_leads[j] ? 8'd0
                        : (pair_difference[j][i][11:8] != 4'd0) ? 8'd255 : pair_difference[j][i][7:0];
      end
    end

    always_ff @(posedge clk) begin
      pair_distance[i] <= terms[0] | terms[1] | terms[2] | terms[3];
      pair_lower_late[i] <= pair_first_lower[i];
      pair_loser_late[i] <= pair_loser_below[i];
    end
  end

  // Normalization, distances below the best
  logic [63:0] distance;

  for (genvar s = 0; s < 8; s++) begin : g_distance
    logic [7:0] within_pair;

    if (s % 2 == 0) begin : g_first
      assign within_pair = pair_lower_late[s/2] ? pair_loser_late[s/2] : 8'd0;
    end else begin : g_second
      assign within_pair = pair_lower_late[s/2] ? 8'd0 : pair_loser_late[s/2];
    end

    assign distance[8*s +: 8] = add_255(within_pair, pair_distance[s/2]);
  end

  logic [63:0] backward_distance;

  always_ff @(posedge clk) begin
    backward_distance <= distance;
  end

  // Metric memory requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      metric_enable <= 1'b0;
      metric_write <= 1'b0;
      metric_address <= 8'd0;
      metric_write_data <= 64'd0;
    end else begin
      metric_enable <= metric_write_due || metric_read_due;
      metric_write <= metric_write_due;
      if (metric_write_due) begin
        metric_address <= metric_write_step;
      end else if (metric_read_due) begin
        metric_address <= metric_read_step;
      end else begin
        metric_address <= 8'd0;
      end
      metric_write_data <= metric_write_due ? distance : 64'd0;
    end
  end

  // Backward stages, branch sums a(s) + b(s') without the branch metric
  logic signed [9:0] branch_total [8][2];

  for (genvar s = 0; s < 8; s++) begin : g_state
    for (genvar u = 0; u < 2; u++) begin : g_input
      localparam int TARGET = next_state(s, u);
      localparam int TARGET_REGISTER = 2 * (TARGET % 4) + TARGET / 4;

      always_ff @(posedge clk) begin
        branch_total[s][u] <= -10'(metric_read_data[8*s +: 8])
                              - 10'(backward_distance[8*TARGET_REGISTER +: 8]);
      end
    end
  end

  // Backward stages, best sum of each class of input u and parity p. The
  // branch metric is the same within a class, so it is added after the best.
  logic signed [9:0] class_best [4];

  for (genvar c = 0; c < 4; c++) begin : g_class
    localparam int INPUT = c / 2;
    localparam int PARITY = c % 2;

    logic signed [9:0] candidate [4];

    for (genvar m = 0; m < 4; m++) begin : g_member
      localparam int STATE = branch_state(INPUT, PARITY, m);

      assign candidate[m] = branch_total[STATE][INPUT];
    end

    always_ff @(posedge clk) begin
      class_best[c] <= larger_total(larger_total(candidate[0], candidate[1]),
                                    larger_total(candidate[2], candidate[3]));
    end
  end

  // Backward stages, best of each input and of each parity
  logic signed [10:0] input_0_best;
  logic signed [10:0] input_1_best;
  logic signed [10:0] parity_0_best;
  logic signed [10:0] parity_1_best;

  always_ff @(posedge clk) begin
    input_0_best <= larger_sum(11'(class_best[0]) + 11'(parity_delay[4]), 11'(class_best[1]));
    input_1_best <= larger_sum(11'(class_best[2]) + 11'(parity_delay[4]), 11'(class_best[3]));
    parity_0_best <= larger_sum(11'(class_best[0]) + 11'(systematic_delay[4]), 11'(class_best[2]));
    parity_1_best <= larger_sum(11'(class_best[1]) + 11'(systematic_delay[4]), 11'(class_best[3]));
  end

  // Backward stages, E and the decisions of the parity and tail bits
  logic signed [11:0] extrinsic_difference;
  logic               parity_decision;
  logic               tail_decision;

  assign parity_decision = 1'((12'(parity_0_best) + 12'(parity_delay[5]) - 12'(parity_1_best)) >> 11);
  assign tail_decision = 1'((12'(systematic_delay[5]) + 12'(input_0_best) - 12'(input_1_best)) >> 11);

  always_ff @(posedge clk) begin
    extrinsic_difference <= 12'(input_0_best) - 12'(input_1_best);
  end

  // Hold the decisions of both codes for the decision pass. A code's
  // backward recursion shifts them in from step 222 down to step 0, which
  // leaves the decision of step k in bit k. The registers of code 2 also
  // shift during code 1, because code 2 then replaces every bit.
  logic [222:0] held_parity_1;
  logic [222:0] held_parity_2;
  logic [2:0]   held_tail_1;
  logic [2:0]   held_tail_2;

  always_ff @(posedge clk) begin
    if (decision_due && !second_code) begin
      held_parity_1 <= {held_parity_1[221:0], parity_decision};
    end
    if (decision_due) begin
      held_parity_2 <= {held_parity_2[221:0], parity_decision};
    end
    if (tail_decision_due && !second_code) begin
      held_tail_1 <= {held_tail_1[1:0], tail_decision};
    end
    if (tail_decision_due) begin
      held_tail_2 <= {held_tail_2[1:0], tail_decision};
    end
  end

  // Read the held decisions of one trellis word. The vectors are padded
  // with zeros, so that an index past the last word reads 0 and never an
  // unknown value.
  logic [255:0] parity_1_padded;
  logic [255:0] parity_2_padded;
  logic [3:0]   tail_1_padded;
  logic [3:0]   tail_2_padded;
  logic [7:0]   code_2_tail_index;
  logic [1:0]   tail_index;

  assign parity_1_padded = {33'd0, held_parity_1};
  assign parity_2_padded = {33'd0, held_parity_2};
  assign tail_1_padded = {1'b0, held_tail_1};
  assign tail_2_padded = {1'b0, held_tail_2};
  assign code_2_tail_index = decision_index - 8'd3;
  assign tail_index = 2'(decision_index - ((decision_index > 8'd222) ? 8'd223 : 8'd220));

  always_comb begin
    if (decision_index <= LAST_INFO[7:0]) begin
      held_decisions = {parity_2_padded[decision_index], parity_1_padded[decision_index], 1'b0};
    end else if (decision_index <= LAST_STEP[7:0]) begin
      held_decisions = {1'b0, parity_1_padded[decision_index], tail_1_padded[tail_index]};
    end else if (decision_index <= LAST_WORD[7:0]) begin
      held_decisions = {parity_2_padded[code_2_tail_index], 1'b0, tail_2_padded[tail_index]};
    end else begin
      held_decisions = 3'd0;
    end
  end

  // Scale by 3/4 and saturate
  logic signed [13:0] extrinsic_scaled;
  logic signed [7:0]  extrinsic_value;

  assign extrinsic_scaled = (14'(extrinsic_difference) + (14'(extrinsic_difference) <<< 1)) >>> 2;

  always_ff @(posedge clk) begin
    if (extrinsic_scaled > 14'sd127) begin
      extrinsic_value <= 8'sd127;
    end else if (extrinsic_scaled < -14'sd127) begin
      extrinsic_value <= -8'sd127;
    end else begin
      extrinsic_value <= extrinsic_scaled[7:0];
    end
  end

  // Interleaver for the extrinsic writes of code 2
  logic [7:0] write_interleaved;

  turbo_interleaver u_write_interleaver (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (write_interleaver_start),
    .backward (1'b1),
    .advance  (write_interleaver_advance),
    .address  (write_interleaved)
  );

  // Extrinsic writes
  logic signed [7:0] field_1;

  assign field_1 = saturate_8(10'(channel_delay[8]) + 10'(extrinsic_value));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ext_decoder_b_enable <= 1'b0;
      ext_decoder_b_write <= 1'b0;
      ext_decoder_b_address <= 8'd0;
      ext_decoder_b_write_data <= 16'd0;
      ext_decoder_b_write_mask <= 16'd0;
    end else if (!extrinsic_due) begin
      ext_decoder_b_enable <= 1'b0;
      ext_decoder_b_write <= 1'b0;
      ext_decoder_b_address <= 8'd0;
      ext_decoder_b_write_data <= 16'd0;
      ext_decoder_b_write_mask <= 16'd0;
    end else if (second_code) begin
      ext_decoder_b_enable <= 1'b1;
      ext_decoder_b_write <= 1'b1;
      ext_decoder_b_address <= write_interleaved;
      ext_decoder_b_write_data <= {extrinsic_value, 8'd0};
      ext_decoder_b_write_mask <= 16'hFF00;
    end else begin
      ext_decoder_b_enable <= 1'b1;
      ext_decoder_b_write <= 1'b1;
      ext_decoder_b_address <= extrinsic_step;
      ext_decoder_b_write_data <= {8'd0, field_1};
      ext_decoder_b_write_mask <= 16'h00FF;
    end
  end

endmodule
