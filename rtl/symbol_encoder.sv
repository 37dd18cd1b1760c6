// Decision pass
module symbol_encoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        encoder_start,
  input  logic        last_iteration,
  output logic        encoder_done,

  output logic        ext_encoder_a_enable,
  output logic        ext_encoder_a_write,
  output logic [7:0]  ext_encoder_a_address,
  output logic [15:0] ext_encoder_a_write_data,
  output logic [15:0] ext_encoder_a_write_mask,
  input  logic [15:0] ext_a_read_data,

  output logic        ext_encoder_b_enable,
  output logic        ext_encoder_b_write,
  output logic [7:0]  ext_encoder_b_address,
  output logic [15:0] ext_encoder_b_write_data,
  output logic [15:0] ext_encoder_b_write_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] ext_b_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        llr_encoder_enable,
  output logic        llr_encoder_write,
  output logic [7:0]  llr_encoder_address,
  output logic [31:0] llr_encoder_write_data,
  output logic [31:0] llr_encoder_write_mask,

  output logic [7:0]  decision_index,
  input  logic [2:0]  held_decisions,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last
);

  localparam logic [7:0] LAST_INFO = 8'd219;
  localparam logic [7:0] LAST_WORD = 8'd225;

  logic       running;
  logic       issuing;
  logic [7:0] issue_step;
  logic [7:0] issue_last;
  logic       stall;
  logic       issue;
  logic       issue_read;

  // The last iteration writes no decisions and stops after the information bits
  assign issue_last = last_iteration ? LAST_INFO : LAST_WORD;

  // Hold the issue while an output word waits. Words complete 28 or more
  // steps apart, so the three steps in flight never meet a full word.
  assign stall = word_valid && !word_ready;
  assign issue = issuing && !stall;
  assign issue_read = issue && issue_step <= LAST_INFO;

  // Issue counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      issue_step <= 8'd0;
    end else if (encoder_start && !running) begin
      issuing <= 1'b1;
      issue_step <= 8'd0;
    end else if (issue) begin
      issuing <= issue_step != issue_last;
      issue_step <= issue_step + 8'd1;
    end
  end

  // Read both fields of extrinsic word k
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ext_encoder_a_enable <= 1'b0;
      ext_encoder_a_address <= 8'd0;
    end else begin
      ext_encoder_a_enable <= issue_read;
      ext_encoder_a_address <= issue_read ? issue_step : 8'd0;
    end
  end

  assign ext_encoder_a_write = 1'b0;
  assign ext_encoder_a_write_data = 16'd0;
  assign ext_encoder_a_write_mask = 16'd0;
  assign ext_encoder_b_enable = 1'b0;
  assign ext_encoder_b_write = 1'b0;
  assign ext_encoder_b_address = 8'd0;
  assign ext_encoder_b_write_data = 16'd0;
  assign ext_encoder_b_write_mask = 16'd0;

  // Follow each step to the read data
  logic [2:0] step_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= 3'd0;
    end else begin
      step_valid <= {step_valid[1:0], issue};
    end
  end

  // Count the steps at the read data, which also selects the held decisions
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_index <= 8'd0;
    end else if (encoder_start && !running) begin
      decision_index <= 8'd0;
    end else if (step_valid[2]) begin
      decision_index <= decision_index + 8'd1;
    end
  end

  // Decide on the total LLR of word k
  logic decided_bit;
  logic info_word;

  assign decided_bit = 1'((9'(signed'(ext_a_read_data[7:0])) + 9'(signed'(ext_a_read_data[15:8]))) >> 8);
  assign info_word = decision_index <= LAST_INFO;

  // Decision writes, none in the last iteration
  logic       write_step;
  logic [2:0] decision_bits;

  assign write_step = step_valid[2] && !last_iteration;
  assign decision_bits = {held_decisions[2:1], info_word ? decided_bit : held_decisions[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_encoder_enable <= 1'b0;
      llr_encoder_write <= 1'b0;
      llr_encoder_address <= 8'd0;
      llr_encoder_write_data <= 32'd0;
      llr_encoder_write_mask <= 32'd0;
    end else begin
      llr_encoder_enable <= write_step;
      llr_encoder_write <= write_step;
      llr_encoder_address <= write_step ? decision_index : 8'd0;
      llr_encoder_write_data <= write_step ? {5'd0, decision_bits, 24'd0} : 32'd0;
      llr_encoder_write_mask <= write_step ? 32'h0700_0000 : 32'd0;
    end
  end

  // Pack the decided bits, least significant first
  logic        pack_bit;
  logic        word_complete;
  logic        final_word;
  logic [30:0] packed_bits;

  assign pack_bit = step_valid[2] && last_iteration;
  assign word_complete = decision_index[4:0] == 5'd31 || decision_index == LAST_INFO;
  assign final_word = decision_index == LAST_INFO;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packed_bits <= 31'd0;
    end else if (pack_bit) begin
      packed_bits <= word_complete ? 31'd0 : {decided_bit, packed_bits[30:1]};
    end
  end

  // Output word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_last <= 1'b0;
    end else if (pack_bit && word_complete) begin
      word_valid <= 1'b1;
      word_data <= final_word ? {4'd0, decided_bit, packed_bits[30:4]} : {decided_bit, packed_bits};
      word_last <= final_word;
    end else if (word_ready) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_last <= 1'b0;
    end
  end

  // Done after the last decision write, or in the last iteration after the
  // last output word has been taken
  logic finish;

  assign finish = last_iteration ? word_valid && word_ready && word_last
                                 : llr_encoder_enable && llr_encoder_address == LAST_WORD;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      encoder_done <= 1'b0;
    end else begin
      encoder_done <= running && finish;
      if (encoder_start && !running) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

endmodule
