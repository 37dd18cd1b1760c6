// driftwood_demod port rules

`timescale 1ns/1ps

module tb_port_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        west_valid,
  input logic        west_ready,
  input logic [63:0] west_data,
  input logic [1:0]  west_kind,
  input logic        west_first,
  input logic        east_valid,
  input logic        east_ready,
  input logic [31:0] east_data,
  input logic        east_last,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_rdata
);

  localparam logic [7:0] FIRST_CORE_ADDRESS = 8'h10;
  localparam int READY_DELAY = 15;

  bit core_armed;
  bit port_armed;
  int cycles_since_release;
  bit west_held;
  logic [66:0] west_held_beat;
  bit east_held;
  logic [32:0] east_held_word;
  logic request_previous;
  logic ack_previous;
  bit access_is_core;
  bit core_reset_met_access;

  initial begin
    core_armed = 1'b0;
    port_armed = 1'b0;
    cycles_since_release = 0;
    west_held = 1'b0;
    west_held_beat = '0;
    east_held = 1'b0;
    east_held_word = '0;
    request_previous = 1'b0;
    ack_previous = 1'b0;
    access_is_core = 1'b0;
    core_reset_met_access = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL at %t: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Check the core outputs in reset
  function automatic void check_core_outputs_low(input string when);
    if (west_ready !== 1'b0)
      fail($sformatf("west_ready is %b %s", west_ready, when));
    if (east_valid !== 1'b0)
      fail($sformatf("east_valid is %b %s", east_valid, when));
  endfunction

  // Check the core side on every clk edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_armed)
        check_core_outputs_low("while rst_n is low");
      core_armed = 1'b1;
      cycles_since_release = 0;
      west_held = 1'b0;
      east_held = 1'b0;
    end else if (core_armed) begin
      cycles_since_release++;

      if (!known(west_ready) || !known(east_valid))
        fail($sformatf("west_ready %b or east_valid %b unknown after reset", west_ready, east_valid));
      if (east_valid && ($isunknown(east_data) || !known(east_last)))
        fail("east word offered with unknown bits");

      // Ready flag comes 16 cycles after the reset synchronizer releases
      if (west_ready && cycles_since_release <= READY_DELAY)
        fail($sformatf("west_ready high %0d cycles after rst_n was released", cycles_since_release));

      // Hold offered east words
      if (east_held && !(east_valid === 1'b1 && {east_last, east_data} === east_held_word))
        fail($sformatf("east word %h withdrawn or changed before transfer", east_held_word));
      east_held = east_valid && !east_ready;
      east_held_word = {east_last, east_data};

      // Hold offered west beats
      if (west_held && !(west_valid === 1'b1 && {west_first, west_kind, west_data} === west_held_beat))
        fail($sformatf("west beat %h withdrawn or changed to %b %h before transfer", west_held_beat, west_valid, {west_first, west_kind, west_data}));
      west_held = west_valid && !west_ready;
      west_held_beat = {west_first, west_kind, west_data};
    end
  end

  // Check that the core outputs fall at once
  always @(negedge rst_n) begin
    if (core_armed) begin
      core_reset_met_access = access_is_core;
      #0.01;
      check_core_outputs_low("just after rst_n fell");
      if (access_is_core && reg_ack !== 1'b0)
        fail("reg_ack of a core access still high just after rst_n fell");
    end
  end

  always @(negedge reg_rst_n) begin
    if (port_armed) begin
      #0.01;
      if (reg_ack !== 1'b0)
        fail("reg_ack still high just after reg_rst_n fell");
    end
  end

  // Check the register handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (port_armed && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
      port_armed = 1'b1;
      request_previous = 1'b0;
      ack_previous = 1'b0;
      access_is_core = 1'b0;
    end else if (port_armed) begin
      if (!known(reg_ack))
        fail("reg_ack unknown after reset");

      if (reg_ack && !ack_previous && !request_previous)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_previous && request_previous && !core_reset_met_access)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && !ack_previous && !reg_write && $isunknown(reg_rdata))
        fail("reg_rdata unknown on a read acknowledge");
      if (reg_ack && reg_write && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h while a write to %h is acknowledged", reg_rdata, reg_addr));
      if (!rst_n && access_is_core && reg_ack)
        fail("reg_ack of a core access high while rst_n is low");

      if (reg_req && !request_previous)
        access_is_core = reg_addr >= FIRST_CORE_ADDRESS;
      if (!reg_req && !reg_ack)
        core_reset_met_access = 1'b0;
      request_previous = reg_req;
      ack_previous = reg_ack;
    end
  end

endmodule
