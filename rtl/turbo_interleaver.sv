// Turbo interleaver address
module turbo_interleaver (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       backward,
  input  logic       advance,
  output logic [7:0] address
);

  logic       reverse;
  logic [7:0] base;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [7:0] step;
  logic [7:0] step_offset;
  logic [8:0] base_sum;
  logic [8:0] address_sum;

  function automatic logic [7:0] offset(logic [1:0] index);
    case (index)
      2'd0:    return 8'd0;
      2'd1:    return 8'd148;
      2'd2:    return 8'd200;
      default: return 8'd92;
    endcase
  endfunction

  function automatic logic [7:0] modulo_220(logic [8:0] value);
    return (value >= 9'd220) ? 8'(value - 9'd220) : value[7:0];
  endfunction

  // Step the base by 129, or by 91 (minus 129 modulo 220) going backwards.
  // The next address adds the step and the next offset to the old base in
  // one sum, so that it does not wait for the new base.
  assign step = reverse ? 8'd91 : 8'd129;
  assign phase_next = reverse ? phase - 2'd1 : phase + 2'd1;
  assign step_offset = modulo_220({1'b0, step} + {1'b0, offset(phase_next)});
  assign base_sum = {1'b0, base} + {1'b0, step};
  assign address_sum = {1'b0, base} + {1'b0, step_offset};

  // Start at step 0, or at step 219 going backwards
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reverse <= 1'b0;
      base <= 8'd0;
      phase <= 2'd0;
      address <= 8'd0;
    end else if (start) begin
      reverse <= backward;
      base <= backward ? 8'd91 : 8'd0;
      phase <= backward ? 2'd3 : 2'd0;
      address <= backward ? 8'd183 : 8'd0;
    end else if (advance) begin
      base <= modulo_220(base_sum);
      phase <= phase_next;
      address <= modulo_220(address_sum);
    end
  end

endmodule
