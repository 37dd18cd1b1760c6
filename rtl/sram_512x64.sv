// Chip bank memory
module sram_512x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        macro_enable;
  logic        read_issued;
  logic        read_clock_enable;
  logic        read_clk;

  // hold the macro idle in test mode
  assign macro_enable = enable & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_enable & write),
    .A_REN       (macro_enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Gate the read data
  // The macro's output changes only at an edge at which it is read, so the
  // register loads in the cycle after each read and holds otherwise. The
  // gate stays closed in test mode, where a shift can leave read_issued set.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= macro_enable & ~write;
    end
  end

  assign read_clock_enable = (read_issued & ~test_mode) | ~reset_n;

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // register read data at the pins
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule
