// Extrinsic memory, two ports
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [15:0] a_write_data,
  input  logic [15:0] a_write_mask,
  output logic [15:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [15:0] b_write_data,
  input  logic [15:0] b_write_mask,
  output logic [15:0] b_read_data
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        a_macro_enable;
  logic        b_macro_enable;
  logic        read_issued;
  logic        read_clock_enable;
  logic        read_clk;

  // hold the macro idle in test mode
  assign a_macro_enable = a_enable & ~test_mode;
  assign b_macro_enable = b_enable & ~test_mode;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_enable),
    .A_WEN       (a_macro_enable & a_write),
    .A_REN       (a_macro_enable & ~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_macro_enable),
    .B_WEN       (b_macro_enable & b_write),
    .B_REN       (b_macro_enable & ~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // Gate the read data
  // Either port's output changes only at an edge at which that port is read,
  // so both registers load in the cycle after a read of either. The gate
  // stays closed in test mode, where a shift can leave read_issued set.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (a_macro_enable & ~a_write) | (b_macro_enable & ~b_write);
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
    a_read_data <= a_dout;
    b_read_data <= b_dout;
  end

endmodule
