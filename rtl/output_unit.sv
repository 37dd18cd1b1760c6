// East stream output
module output_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        east_valid,
  input  logic        east_ready,
  output logic [31:0] east_data,
  output logic        east_last,
  output logic        last_word_sent
);

  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        head_free;
  logic        word_taken;

  // A spare register behind the port registers lets word_ready come from a
  // flop, so east_ready reaches only the output and spare registers.
  assign word_ready = ~spare_valid;
  assign word_taken = word_valid & word_ready;
  assign head_free = ~east_valid | east_ready;

  // Load the port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
      east_data <= 32'd0;
      east_last <= 1'b0;
    end else if (head_free) begin
      if (spare_valid) begin
        east_valid <= 1'b1;
        east_data <= spare_data;
        east_last <= spare_last;
      end else if (word_taken) begin
        east_valid <= 1'b1;
        east_data <= word_data;
        east_last <= word_last;
      end else begin
        east_valid <= 1'b0;
      end
    end
  end

  // Park a word while the port is stalled
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else if (head_free) begin
      spare_valid <= 1'b0;
    end else if (word_taken) begin
      spare_valid <= 1'b1;
    end
  end

  logic spare_clock_enable;
  logic spare_clk;

  assign spare_clock_enable = word_taken | ~reset_n;

  clock_gate u_spare_clock_gate (
    .clk       (clk),
    .enable    (spare_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge reset_n) begin
    if (!reset_n) begin
      spare_last <= 1'b0;
    end else if (word_taken) begin
      spare_last <= word_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (word_taken) begin
      spare_data <= word_data;
    end
  end

  // Report the frame's last word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_word_sent <= 1'b0;
    end else begin
      last_word_sent <= east_valid & east_ready & east_last;
    end
  end

endmodule
