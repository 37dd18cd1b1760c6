// Two-stage synchronizer with random resolution
// Stands in for sync_2ff in the register bench. A changed input is taken one
// cycle late at random, as a metastable first stage would resolve.
/* verilator lint_off DECLFILENAME */
module sync_2ff (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);
/* verilator lint_on DECLFILENAME */

  logic first_stage;
  logic missed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      missed <= 1'b0;
      q <= 1'b0;
    end else begin
      if (d != first_stage && !missed && $urandom_range(1) == 0) begin
        missed <= 1'b1;
      end else begin
        first_stage <= d;
        missed <= 1'b0;
      end
      q <= first_stage;
    end
  end

endmodule
