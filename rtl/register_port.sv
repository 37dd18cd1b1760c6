// Register port, reg_clk side
module register_port (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request_toggle,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] access_read_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4457_0100;
  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_CORE,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        local_ack;
  logic        core_ack;
  logic        awaiting;
  logic        withdrawn;
  logic        sent_since_reset;
  logic [31:0] scratch;
  logic        ready_synced;
  logic        acknowledge_synced;
  logic        acknowledge_stage;
  logic        crossing_reset_n;
  logic        core_access;
  logic        acknowledged;
  logic [31:0] local_read_data;

  // Withdraw a core acknowledge as soon as the core enters reset
  // The core_reset_n input is rst_n and reg_rst_n together through one reset
  // synchronizer on reg_clk, so it asserts at once and releases on a reg_clk
  // edge, with no gate between two synchronizers that could pulse. It also
  // marks any acknowledge still on its way as stale, because that access must
  // run again after the core reset.
  assign crossing_reset_n = core_reset_n;

  assign reg_ack = local_ack | core_ack;

  // Synchronize the core's ready flag and acknowledge toggle
  sync_2ff u_ready_sync (
    .clk     (reg_clk),
    .reset_n (reset_n),
    .d       (core_ready),
    .q       (ready_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk     (reg_clk),
    .reset_n (reset_n),
    .d       (acknowledge_toggle),
    .q       (acknowledge_synced)
  );

  assign core_access = (access_address[7:4] != 4'd0);
  assign acknowledged = awaiting
                      & ready_synced
                      & sent_since_reset
                      & (acknowledge_stage == request_toggle);

  // Read the local registers
  always_comb begin
    case (access_address)
      ADDRESS_ID:      local_read_data = ID_VALUE;
      ADDRESS_SCRATCH: local_read_data = scratch;
      default:         local_read_data = 32'd0;
    endcase
  end

  // Hold the access for the core
  // These registers have no reset, so that a port reset cannot change an
  // access that the core may still carry out.
  always_ff @(posedge reg_clk) begin
    if (state == STATE_IDLE && request_seen) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // Run the handshake
  always_ff @(posedge reg_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      request_seen <= 1'b0;
      local_ack <= 1'b0;
      reg_rdata <= 32'd0;
      scratch <= 32'd0;
      request_toggle <= 1'b0;
      acknowledge_stage <= 1'b0;
      awaiting <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      request_seen <= reg_req;

      // Note a request that falls while a core access is outstanding.
      // After a core reset took the acknowledge back, the master may lower
      // reg_req while the access is sent again. That sending's result must
      // not answer the master's next access, and the acknowledge also looks
      // at reg_req itself, so that it never rises after reg_req has fallen.
      withdrawn <= state == STATE_CORE && (withdrawn || !request_seen);

      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_LOOKUP;
          end
        end

        STATE_LOOKUP: begin
          if (core_access) begin
            state <= STATE_CORE;
          end else begin
            if (access_write && access_address == ADDRESS_SCRATCH) begin
              scratch <= access_write_data;
            end
            reg_rdata <= access_write ? 32'd0 : local_read_data;
            local_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end

        STATE_CORE: begin
          if (!awaiting) begin
            // An access that the master withdrew before a core reset cleared
            // its sending is not sent again.
            if (!request_seen || withdrawn) begin
              state <= STATE_IDLE;
            end else if (ready_synced) begin
              request_toggle <= ~request_toggle;
              awaiting <= 1'b1;
            end
          end else if (acknowledged) begin
            awaiting <= 1'b0;
            if (reg_req && request_seen && !withdrawn) begin
              reg_rdata <= access_write ? 32'd0 : access_read_data;
              state <= STATE_DONE;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_DONE: begin
          if (!request_seen) begin
            local_ack <= 1'b0;
            state <= STATE_IDLE;
          end else if (core_access && !core_ack) begin
            // A core reset took the acknowledge back before reg_req fell.
            state <= STATE_CORE;
          end
        end
      endcase

      acknowledge_stage <= acknowledge_synced;

      // Clear the toggles while the core is not ready
      if (!ready_synced) begin
        request_toggle <= 1'b0;
        acknowledge_stage <= 1'b0;
        awaiting <= 1'b0;
      end
    end
  end

  // Acknowledge core accesses
  always_ff @(posedge reg_clk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      core_ack <= 1'b0;
      sent_since_reset <= 1'b0;
    end else begin
      if (state == STATE_CORE && !awaiting && request_seen && ready_synced) begin
        sent_since_reset <= 1'b1;
      end
      if (state == STATE_CORE && acknowledged && reg_req && request_seen && !withdrawn) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

endmodule
