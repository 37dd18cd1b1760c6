// Finger combiner
module combiner #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [2:0]             lane_valid,
  input  logic [2:0]             lane_first,
  input  logic [3*LANES*17-1:0]  lane_products,
  output logic                   combined_valid,
  output logic                   combined_first,
  output logic [LANES*12-1:0]    combined
);

  localparam logic signed [13:0] LIMIT = 14'sd2047;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [16:0] product_0;
    logic signed [16:0] product_1;
    logic signed [16:0] product_2;
    logic signed [18:0] sum;
    logic signed [13:0] shifted;
    logic signed [11:0] limited;

    assign product_0 = lane_products[17*l +: 17];
    assign product_1 = lane_products[17*(LANES+l) +: 17];
    assign product_2 = lane_products[17*(2*LANES+l) +: 17];

    // Add the three fingers and drop five bits
    assign sum = 19'(product_0) + 19'(product_1) + 19'(product_2);
    assign shifted = 14'(sum >>> 5);

    // Saturate to the symmetric 12-bit range
    always_comb begin
      if (shifted > LIMIT) begin
        limited = 12'(LIMIT);
      end else if (shifted < -LIMIT) begin
        limited = 12'(-LIMIT);
      end else begin
        limited = shifted[11:0];
      end
    end

    always_ff @(posedge clk) begin
      combined[12*l +: 12] <= limited;
    end
  end

  // Pass the symbol tags on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      combined_valid <= 1'b0;
      combined_first <= 1'b0;
    end else begin
      combined_valid <= lane_valid[0];
      combined_first <= lane_valid[0] & lane_first[0];
    end
  end

  // Check that the fingers run in lockstep
  lanes_aligned: assert property (@(posedge clk) disable iff (!reset_n)
    lane_valid == 3'b000 || (lane_valid == 3'b111 && (lane_first == 3'b000 || lane_first == 3'b111)));

endmodule
