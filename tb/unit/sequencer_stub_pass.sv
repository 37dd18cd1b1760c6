// Pass stand-in for the sequencer bench
module sequencer_stub_pass (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  int unsigned length,
  output logic        done
);

  logic        running;
  int unsigned count;

  // Count down on the gated clock, then pulse done
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      count <= 0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= length;
      end else if (running) begin
        if (count == 0) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          count <= count - 1;
        end
      end
    end
  end

endmodule
