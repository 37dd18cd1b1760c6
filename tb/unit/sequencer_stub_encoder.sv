// Re-encoding pass stand-in for the sequencer bench
module sequencer_stub_encoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        last_iteration,
  input  int unsigned length,
  output logic        done,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last
);

  logic        running;
  logic        sending;
  int unsigned count;
  logic [23:0] frame_index;
  logic [7:0]  word_index;

  assign word_data = {frame_index, word_index};
  assign word_last = (word_index == 8'd6);

  // Count down, then send seven words in the last iteration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      sending <= 1'b0;
      count <= 0;
      done <= 1'b0;
      word_valid <= 1'b0;
      frame_index <= 24'd0;
      word_index <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= length;
      end else if (running && !sending) begin
        if (count != 0) begin
          count <= count - 1;
        end else if (last_iteration) begin
          sending <= 1'b1;
          word_valid <= 1'b1;
          word_index <= 8'd0;
        end else begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end else if (sending && word_ready) begin
        if (word_last) begin
          sending <= 1'b0;
          running <= 1'b0;
          word_valid <= 1'b0;
          done <= 1'b1;
          frame_index <= frame_index + 24'd1;
        end else begin
          word_index <= word_index + 8'd1;
        end
      end
    end
  end

endmodule
