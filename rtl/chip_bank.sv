// Chip bank port
module chip_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        combiner_read_enable,
  input  logic [8:0]  combiner_read_address,
  input  logic        estimator_read_enable,
  input  logic [8:0]  estimator_read_address,
  output logic [63:0] read_data
);

  logic        request_enable;
  logic        request_write;
  logic [8:0]  request_address;
  logic [63:0] request_write_data;

  logic        write_clock_enable;
  logic        write_clk;

  // The requesters share their address buses with the other banks, so each
  // address is gated by its own enable before the merge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
    end else begin
      request_enable <= write_enable | combiner_read_enable | estimator_read_enable;
      request_write <= write_enable;
      request_address <= ({9{write_enable}} & write_address)
                       | ({9{combiner_read_enable}} & combiner_read_address)
                       | ({9{estimator_read_enable}} & estimator_read_address);
    end
  end

  // Gate the write data
  // The macro uses the word only when written, so the register keeps the
  // last written word between writes.
  assign write_clock_enable = write_enable | ~reset_n;

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_write_data <= '0;
    end else begin
      request_write_data <= write_data;
    end
  end

  sram_512x64 u_sram (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_write_data),
    .read_data  (read_data)
  );

  // Check one request a cycle
  one_request : assert property (@(posedge clk) disable iff (!reset_n)
    $countones({write_enable, combiner_read_enable, estimator_read_enable}) <= 1);

endmodule
