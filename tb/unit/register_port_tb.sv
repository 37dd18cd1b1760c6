// Register port and crossing bench
module register_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4457_0100;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_LAST_LATENCY = 8'h14;
  localparam int unsigned ACK_LIMIT = 80;

  typedef struct {
    int unsigned id;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          core;
    int unsigned performed;
    int unsigned performed_epoch;
    logic [31:0] performed_value;
  } access_t;

  // Pins and wrappers
  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        core_reset_n;
  // The sequencer samples the port's reset as a level
  /* verilator lint_off SYNCASYNCNET */
  logic        port_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_reset_port_n;
  logic        test_mode;

  // Crossing
  logic        request_toggle;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        acknowledge_toggle;
  logic [31:0] access_read_data;
  logic        core_ready;

  // Core side stimulus
  logic        beat_error;
  logic        last_word_sent;
  logic        input_open;
  logic        front_start;
  logic        decoder_start;
  logic        encoder_start;
  logic        first_iteration;
  logic        last_iteration;
  logic        front_phase;
  logic        decoder_phase;
  logic        encoder_phase;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (port_reset_n)
  );

  reset_sync u_core_reset_port_sync (
    .clk         (reg_clk),
    .reset_n_in  (rst_n & reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_port_n)
  );

  register_port u_port (
    .reg_clk            (reg_clk),
    .reset_n            (port_reset_n),
    .core_reset_n       (core_reset_port_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

  frame_sequencer u_sequencer (
    .clk                (clk),
    .scan_en            (1'b0),
    .reset_n            (core_reset_n),
    .input_open         (input_open),
    .frame_started      (1'b0),
    .frame_loaded       (1'b0),
    .beat_error         (beat_error),
    .front_start        (front_start),
    .front_done         (1'b0),
    .decoder_start      (decoder_start),
    .decoder_done       (1'b0),
    .encoder_start      (encoder_start),
    .encoder_done       (1'b0),
    .first_iteration    (first_iteration),
    .last_iteration     (last_iteration),
    .front_phase        (front_phase),
    .decoder_phase      (decoder_phase),
    .encoder_phase      (encoder_phase),
    .last_word_sent     (last_word_sent),
    .port_reset_n       (port_reset_n),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

  // Bench state
  int unsigned errors;
  int unsigned reg_cycle;
  int unsigned core_cycle;
  int unsigned next_id;
  int unsigned core_epoch;
  int unsigned reg_drift_period;
  int unsigned event_percent;
  bit          port_reset_seen;
  bit          master_busy;
  bit          master_saw_ack;
  bit          current_captured;
  int unsigned first_access_worst;
  int unsigned local_latency_last;
  bit          after_port_reset;
  bit          started;
  realtime     core_reset_fall;
  int unsigned accesses_done;
  int unsigned accesses_abandoned;
  int unsigned core_performed;
  int unsigned stray_performed;
  int unsigned local_latency_worst;
  int unsigned core_latency_worst;
  access_t     current;
  access_t     abandoned;
  bit          abandoned_valid;
  access_t     plan[$];

  // Directed accesses, which the bench drives itself while the master waits
  bit          directed;
  int unsigned directed_epoch;
  int unsigned directed_late_writes;

  // Register models
  logic [31:0] scratch_model;
  bit          enable_model;
  bit          west_error_model;
  logic [15:0] frame_count_model;
  logic [15:0] error_count_model;
  logic [15:0] latency_model;
  logic [15:0] cycle_model;
  bit          open_model;

  task automatic fail(string message);
    errors++;
    $error("reg cycle %0d, core cycle %0d: %s", reg_cycle, core_cycle, message);
  endtask

  // Generate the clocks, with a random phase and a slow drift between them
  initial begin
    clk = 1'b0;
    repeat ($urandom_range(8695)) #0.001;
    forever begin
      #4.3475 clk = ~clk;
    end
  end

  initial begin
    int unsigned count;
    reg_clk = 1'b0;
    count = 0;
    repeat ($urandom_range(20000)) #0.001;
    forever begin
      #10 reg_clk = ~reg_clk;
      count++;
      if (count == reg_drift_period) begin
        count = 0;
        #0.003;
      end
    end
  end

  function automatic logic [31:0] core_value(logic [7:0] address);
    case (address)
      ADDRESS_CONTROL:      return {31'd0, enable_model};
      ADDRESS_STATUS:       return {30'd0, west_error_model, 1'b0};
      ADDRESS_FRAME_COUNT:  return {16'd0, frame_count_model};
      ADDRESS_ERROR_COUNT:  return {16'd0, error_count_model};
      ADDRESS_LAST_LATENCY: return {16'd0, latency_model};
      default:              return 32'd0;
    endcase
  endfunction

  // Drive the core events at random
  initial begin
    forever begin
      @(negedge clk);
      beat_error = ($urandom_range(99) < event_percent);
      last_word_sent = ($urandom_range(99) < event_percent);
    end
  end

  // Model the core registers and check every core access
  initial begin
    bit          due;
    logic [31:0] value;
    forever begin
      @(posedge clk);
      core_cycle++;
      if (core_reset_n !== 1'b1) begin
        enable_model = 1'b1;
        west_error_model = 1'b0;
        frame_count_model = 16'd0;
        error_count_model = 16'd0;
        latency_model = 16'd0;
        cycle_model = 16'd0;
        open_model = 1'b0;
        continue;
      end

      if (input_open !== open_model) begin
        fail("input_open does not follow CONTROL.enable and core_ready");
      end
      open_model = core_ready === 1'b1 && enable_model;
      if (front_start !== 1'b0 || decoder_start !== 1'b0 || encoder_start !== 1'b0
          || front_phase !== 1'b0 || decoder_phase !== 1'b0 || encoder_phase !== 1'b0
          || first_iteration !== 1'b1 || last_iteration !== 1'b0) begin
        fail("a pass moved without a frame");
      end

      due = u_sequencer.access_due;
      if (due && directed) begin
        // A directed access is counted, not matched: a write carried out
        // after the directed test's last core reset fell is a fault.
        core_performed++;
        if (access_write === 1'b1 && core_epoch >= directed_epoch) begin
          directed_late_writes++;
        end
        if (access_write === 1'b1 && access_address == ADDRESS_CONTROL) begin
          enable_model = access_write_data[0];
        end
      end else if (due) begin
        core_performed++;
        value = core_value(access_address);
        // Until the port has taken the current access, only an abandoned one may run.
        if (current_captured && current.core && access_write === current.write
            && access_address === current.address && (!current.write || access_write_data === current.data)) begin
          if (current.performed_epoch == core_epoch && current.performed != 0) begin
            fail($sformatf("access %0d carried out twice", current.id));
          end
          current.performed++;
          current.performed_epoch = core_epoch;
          current.performed_value = value;
        end else if (!current_captured && abandoned_valid
                     && access_write === abandoned.write && access_address === abandoned.address
                     && (!abandoned.write || access_write_data === abandoned.data)) begin
          if (abandoned.performed != 0) begin
            fail($sformatf("abandoned access %0d carried out twice", abandoned.id));
          end
          abandoned.performed++;
          stray_performed++;
        end else begin
          fail($sformatf("core access to %h that nobody asked for (write %b, data %h)",
                         access_address, access_write, access_write_data));
        end
        if (access_write === 1'b1) begin
          if (access_address == ADDRESS_CONTROL) begin
            enable_model = access_write_data[0];
          end
          if (access_address == ADDRESS_STATUS && access_write_data[1]) begin
            west_error_model = 1'b0;
          end
        end
      end

      // Apply this cycle's events after the access, which reads old counts
      if (beat_error) begin
        west_error_model = 1'b1;
        if (error_count_model != 16'hFFFF) begin
          error_count_model++;
        end
      end
      if (last_word_sent) begin
        frame_count_model++;
        latency_model = cycle_model + 16'd1;
      end
      cycle_model++;
    end
  end

  // Check the port outputs on every reg_clk edge
  initial begin
    logic ack_before;
    logic request_before;
    ack_before = 1'b0;
    request_before = 1'b0;
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      if (reg_rst_n === 1'b1 && port_reset_n === 1'b1) begin
        if (reg_ack === 1'b1 && !ack_before && request_before !== 1'b1) begin
          fail("reg_ack rose without a request");
        end
      end
      ack_before = reg_ack;
      request_before = reg_req;
      if (master_busy && port_reset_n === 1'b1 && int'(u_port.state) != 0) begin
        current_captured = 1'b1;
      end
    end
  end

  // Run the accesses of the plan as the bus master
  initial begin
    int unsigned waited;
    forever begin
      @(negedge reg_clk);
      if (directed) begin
        continue;
      end
      if (reg_rst_n !== 1'b1 || plan.size() == 0) begin
        reg_write = 1'($urandom_range(1));
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
        continue;
      end

      current = plan.pop_front();
      current.id = next_id++;
      current.core = current.address >= 8'h10;
      current.performed = 0;
      current.performed_epoch = 0;
      current_captured = 1'b0;
      after_port_reset = port_reset_seen;
      port_reset_seen = 1'b0;
      reg_write = current.write;
      reg_addr = current.address;
      reg_wdata = current.data;
      reg_req = 1'b1;
      master_busy = 1'b1;
      master_saw_ack = 1'b0;
      waited = 0;

      // Wait for the acknowledge
      while (!port_reset_seen) begin
        @(posedge reg_clk);
        if (port_reset_seen) begin
          break;
        end
        if (reg_ack === 1'b1) begin
          master_saw_ack = 1'b1;
          break;
        end
        if (reg_rst_n === 1'b1 && (!current.core || (rst_n === 1'b1 && core_reset_n === 1'b1))) begin
          waited++;
        end
        if (waited > ACK_LIMIT) begin
          fail($sformatf("access %0d to %h not acknowledged", current.id, current.address));
          break;
        end
      end

      if (master_saw_ack) begin
        check_result();
        if (current.core) begin
          core_latency_worst = (waited > core_latency_worst) ? waited : core_latency_worst;
        end else begin
          local_latency_last = waited;
          local_latency_worst = (waited > local_latency_worst && port_reset_n === 1'b1 && !after_port_reset)
                              ? waited : local_latency_worst;
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (!port_reset_seen && reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
          @(posedge reg_clk);
          waited++;
        end
        if (waited >= ACK_LIMIT) begin
          fail("reg_ack stuck high");
        end
        accesses_done++;
      end else begin
        reg_req = 1'b0;
        reg_write = 1'($urandom_range(1));
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
        abandoned = current;
        abandoned_valid = current.core;
        accesses_abandoned++;
      end
      master_busy = 1'b0;
      current_captured = 1'b0;
    end
  end

  // Check an acknowledged access against the models
  task automatic check_result;
    logic [31:0] expected;
    if (current.core) begin
      if (current.performed == 0 || current.performed_epoch != core_epoch) begin
        fail($sformatf("access %0d acknowledged without being carried out since the last core reset", current.id));
      end
      expected = current.performed_value;
    end else begin
      expected = (current.address == ADDRESS_ID) ? ID_VALUE
               : (current.address == ADDRESS_SCRATCH) ? scratch_model : 32'd0;
      if (current.write && current.address == ADDRESS_SCRATCH) begin
        scratch_model = current.data;
      end
    end
    if (!current.write && reg_rdata !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", current.address, reg_rdata, expected));
    end
  endtask

  // Watch the resets for the master and the models
  initial begin
    forever begin
      @(negedge reg_rst_n);
      port_reset_seen = 1'b1;
      scratch_model = 32'd0;
      #0.1;
      if (started && reg_ack !== 1'b0) begin
        fail("reg_ack not low at once in a port reset");
      end
    end
  end

  initial begin
    forever begin
      @(negedge rst_n);
      core_reset_fall = $realtime;
      core_epoch++;
      #0.1;
      if (master_busy && current.core && reg_ack !== 1'b0) begin
        fail("reg_ack of a core access not low at once in a core reset");
      end
    end
  end

  // Keep core acknowledges low through a core reset
  initial begin
    forever begin
      @(posedge reg_clk);
      #0.02;
      if (rst_n === 1'b0 && $realtime - core_reset_fall > 0.01 && master_busy && current.core && reg_ack === 1'b1) begin
        fail("reg_ack high for a core access during a core reset");
      end
    end
  end

  function automatic void plan_access(bit write, logic [7:0] address, logic [31:0] data);
    access_t access;
    access.id = 0;
    access.write = write;
    access.address = address;
    access.data = data;
    access.core = 1'b0;
    access.performed = 0;
    access.performed_epoch = 0;
    access.performed_value = 32'd0;
    plan.push_back(access);
  endfunction

  function automatic void plan_random(int unsigned count);
    logic [7:0] address;
    for (int unsigned index = 0; index < count; index++) begin
      case ($urandom_range(9))
        0: address = ADDRESS_ID;
        1: address = ADDRESS_SCRATCH;
        2: address = 8'($urandom_range(15, 2));
        3: address = ADDRESS_CONTROL;
        4: address = ADDRESS_STATUS;
        5: address = ADDRESS_FRAME_COUNT;
        6: address = ADDRESS_ERROR_COUNT;
        7: address = ADDRESS_LAST_LATENCY;
        8: address = 8'($urandom_range(255, 21));
        default: address = ADDRESS_CONTROL;
      endcase
      plan_access(1'($urandom_range(1)), address, $urandom);
    end
  endfunction

  task automatic wait_plan(int unsigned limit);
    int unsigned start;
    start = reg_cycle;
    while ((plan.size() != 0 || master_busy) && reg_cycle - start < limit) begin
      @(negedge reg_clk);
    end
    if (plan.size() != 0 || master_busy) begin
      fail("plan did not finish");
    end
  endtask

  // Hold a reset low for a given number of 100 ps steps
  task automatic wait_steps(int unsigned steps);
    repeat (steps) #0.1;
  endtask

  function automatic int unsigned reset_length();
    case ($urandom_range(3))
      0: return 1;
      1: return $urandom_range(100, 2);
      2: return $urandom_range(400, 100);
      default: return $urandom_range(3000, 400);
    endcase
  endfunction

  // Start each reset 50 ps off the grid of steps from a reg_clk edge, so that
  // it never meets a reg_clk edge, where the checks would race it
  task automatic pulse_port_reset;
    #0.05;
    reg_rst_n = 1'b0;
    wait_steps(reset_length());
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset;
    #0.05;
    rst_n = 1'b0;
    wait_steps(reset_length());
    rst_n = 1'b1;
  endtask

  task automatic wait_ready;
    while (core_ready !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // Interface guide, section Resets: a core access whose acknowledge a core
  // reset took back, and whose request the master lowers once the port has
  // sent it again, ends there. A second core reset must then leave the port
  // free for local registers, and the dropped write must not be carried out
  // after it.
  task automatic dropped_access_round(int unsigned trial);
    int unsigned waited;
    int unsigned limit;
    logic [7:0]  local_address;
    wait_plan(2000);
    directed = 1'b1;
    directed_late_writes = 0;
    directed_epoch = ~0;
    local_address = (trial % 2 == 0) ? ADDRESS_SCRATCH : ADDRESS_ID;

    // Write CONTROL.enable 0 and hold reg_req high after the acknowledge
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDRESS_CONTROL;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("directed write of CONTROL not acknowledged");
    end

    // A core reset of two clk cycles takes the acknowledge back
    repeat (1 + $urandom_range(3)) @(negedge reg_clk);
    wait_steps($urandom_range(99));
    #0.05;
    rst_n = 1'b0;
    wait_steps(174);
    rst_n = 1'b1;

    // The port sends the access again once the core is ready; reg_req falls
    // before its acknowledge. A sending that the port made in the cycles
    // before it saw the core leave ready is cleared with it and not waited
    // for.
    waited = 0;
    while (core_ready !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    while ((u_port.awaiting !== 1'b1 || u_port.ready_synced !== 1'b1) && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (u_port.awaiting !== 1'b1) begin
      fail("the port did not send the access again after the core reset");
    end
    if (reg_ack !== 1'b0) begin
      fail("the access sent again was acknowledged before reg_req fell");
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr = 8'($urandom);

    // One or two reg_clk cycles later a long core reset falls, and a local
    // read is raised with it
    repeat (1 + trial % 2) @(negedge reg_clk);
    wait_steps($urandom_range(99));
    #0.05;
    directed_epoch = core_epoch + 1;
    rst_n = 1'b0;
    reg_write = 1'b0;
    reg_addr = local_address;
    reg_req = 1'b1;
    fork
      begin
        #43480;
        @(negedge reg_clk);
        wait_steps($urandom_range(99));
        #0.05;
        rst_n = 1'b1;
      end
    join_none

    // The local read is answered while the core is in reset. The port first
    // takes the answer to the access that it sent, so the bound is eight
    // reg_clk cycles, not four.
    limit = 8;
    waited = 0;
    while (reg_ack !== 1'b1 && rst_n === 1'b0) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1 || waited > limit) begin
      fail($sformatf("local read of %h answered after %0d reg_clk cycles%s, limit %0d", local_address, waited,
                     (rst_n === 1'b0) ? "" : ", once the core reset had ended", limit));
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
      end
    end
    local_latency_last = waited;
    if (reg_rdata !== ((local_address == ADDRESS_ID) ? ID_VALUE : scratch_model)) begin
      fail($sformatf("local read of %h gave %h", local_address, reg_rdata));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stuck high after the local read");
    end

    // After the core reset CONTROL holds its reset value, enable 1
    while (rst_n !== 1'b1) begin
      @(negedge reg_clk);
    end
    wait_ready();
    repeat (2) @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_CONTROL;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("read of CONTROL after the core reset not acknowledged");
    end else if (reg_rdata !== 32'd1) begin
      fail($sformatf("CONTROL read %h after the core reset, not its reset value 1", reg_rdata));
    end
    if (directed_late_writes != 0) begin
      fail($sformatf("%0d core writes carried out after the second core reset fell", directed_late_writes));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    $display("  round %0d: local read of %h answered in %0d reg_clk cycles",
             trial, local_address, local_latency_last);
    directed = 1'b0;
  endtask

  task automatic report(string name);
    $display("  %s: %0d done, %0d abandoned, %0d core accesses, %0d abandoned ones carried out",
             name, accesses_done, accesses_abandoned, core_performed, stray_performed);
    accesses_done = 0;
    accesses_abandoned = 0;
    core_performed = 0;
    stray_performed = 0;
  endtask

  initial begin
    int unsigned performed_before;

    test_mode = 1'b0;
    started = 1'b0;
    core_reset_fall = 0.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    beat_error = 1'b0;
    last_word_sent = 1'b0;
    errors = 0;
    reg_cycle = 0;
    core_cycle = 0;
    next_id = 1;
    core_epoch = 1;
    reg_drift_period = $urandom_range(200, 5);
    event_percent = 5;
    port_reset_seen = 1'b0;
    master_busy = 1'b0;
    master_saw_ack = 1'b0;
    accesses_done = 0;
    accesses_abandoned = 0;
    core_performed = 0;
    stray_performed = 0;
    local_latency_worst = 0;
    local_latency_last = 0;
    first_access_worst = 0;
    after_port_reset = 1'b0;
    current_captured = 1'b0;
    core_latency_worst = 0;
    abandoned_valid = 1'b0;
    scratch_model = 32'd0;
    enable_model = 1'b1;
    west_error_model = 1'b0;
    frame_count_model = 16'd0;
    error_count_model = 16'd0;
    latency_model = 16'd0;
    cycle_model = 16'd0;
    open_model = 1'b0;
    directed = 1'b0;
    directed_epoch = 0;
    directed_late_writes = 0;
    $display("reg_clk drifts 3 ps every %0d half periods", reg_drift_period);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
    started = 1'b1;

    $display("random accesses");
    plan_random(400);
    wait_plan(20000);
    report("random");
    $display("  worst wait for an acknowledge: %0d reg_clk cycles local, %0d core",
             local_latency_worst, core_latency_worst);
    if (local_latency_worst > 4) begin
      fail("a local register took more than four reg_clk cycles");
    end

    $display("port reset with both toggles at 1 and the core running");
    for (int unsigned trial = 0; trial < 40; trial++) begin
      // Leave both toggles at 1
      plan_access(1'b1, ADDRESS_CONTROL, 32'd1);
      wait_plan(1000);
      if (request_toggle !== 1'b1 || acknowledge_toggle !== 1'b1) begin
        plan_access(1'b0, ADDRESS_STATUS, 32'd0);
        wait_plan(1000);
      end
      if (request_toggle !== 1'b1 || acknowledge_toggle !== 1'b1) begin
        fail("toggles not at 1 before the port reset");
      end
      if (trial % 2 == 0) begin
        plan_access(1'b1, ADDRESS_CONTROL, 32'($urandom_range(1)));
        repeat ($urandom_range(14)) @(negedge reg_clk);
        wait_steps($urandom_range(199));
      end
      performed_before = core_performed;
      pulse_port_reset();
      repeat (40) @(negedge reg_clk);
      if (trial % 2 == 1 && core_performed != performed_before) begin
        fail("a port reset alone made the core run an access");
      end
      plan_access(1'b0, ADDRESS_CONTROL, 32'd0);
      wait_plan(1000);
    end
    report("port reset");

    $display("core reset during a core write");
    for (int unsigned trial = 0; trial < 100; trial++) begin
      plan_access(1'b1, ADDRESS_CONTROL, 32'(trial % 2));
      repeat ($urandom_range(16)) @(negedge reg_clk);
      wait_steps($urandom_range(199));
      pulse_core_reset();
      wait_plan(2000);
      plan_access(1'b0, ADDRESS_CONTROL, 32'd0);
      plan_access(1'b0, ADDRESS_STATUS, 32'd0);
      wait_plan(2000);
    end
    report("core reset");

    $display("core reset during a core read");
    for (int unsigned trial = 0; trial < 20; trial++) begin
      plan_access(1'b0, (trial % 2 == 0) ? ADDRESS_ERROR_COUNT : ADDRESS_FRAME_COUNT, 32'd0);
      repeat ($urandom_range(16)) @(negedge reg_clk);
      wait_steps($urandom_range(199));
      pulse_core_reset();
      wait_plan(2000);
    end
    report("core reset, reads");

    $display("access begun during a core reset");
    for (int unsigned trial = 0; trial < 20; trial++) begin
      rst_n = 1'b0;
      repeat ($urandom_range(3)) @(negedge reg_clk);
      plan_access(1'b1, ADDRESS_SCRATCH, $urandom);
      plan_access(1'b0, ADDRESS_SCRATCH, 32'd0);
      plan_access(1'b1, ADDRESS_CONTROL, 32'(trial % 2));
      plan_access(1'b0, ADDRESS_ID, 32'd0);
      repeat ($urandom_range(20)) @(negedge reg_clk);
      wait_steps($urandom_range(199));
      rst_n = 1'b1;
      wait_plan(2000);
    end
    report("begun in reset");

    $display("access in the first cycle after each reset ends");
    for (int unsigned trial = 0; trial < 40; trial++) begin
      wait_steps($urandom_range(199));
      #0.05;
      if (trial % 2 == 0) begin
        reg_rst_n = 1'b0;
        plan_access(1'b0, (trial % 4 == 0) ? ADDRESS_ID : ADDRESS_STATUS, 32'd0);
        wait_steps(reset_length());
        reg_rst_n = 1'b1;
        if (trial % 4 == 0) begin
          wait_plan(2000);
          first_access_worst = (local_latency_last > first_access_worst) ? local_latency_last : first_access_worst;
        end
      end else begin
        rst_n = 1'b0;
        plan_access(1'b1, ADDRESS_CONTROL, 32'($urandom_range(1)));
        wait_steps(reset_length());
        rst_n = 1'b1;
      end
      wait_plan(2000);
    end
    report("first cycle");
    $display("  a local read raised in the first cycle after a port reset took at most %0d reg_clk cycles",
             first_access_worst);
    if (first_access_worst > 5) begin
      fail("the port took its first access late");
    end

    $display("both resets at random during random traffic");
    event_percent = 20;
    for (int unsigned trial = 0; trial < 60; trial++) begin
      plan_random(6);
      repeat ($urandom_range(30)) @(negedge reg_clk);
      wait_steps($urandom_range(199));
      case ($urandom_range(2))
        0: pulse_port_reset();
        1: pulse_core_reset();
        default: begin
          fork
            pulse_port_reset();
            begin
              wait_steps($urandom_range(300));
              pulse_core_reset();
            end
          join
        end
      endcase
      wait_plan(4000);
    end
    report("mixed");

    $display("core access dropped after a core reset, then a second core reset");
    for (int unsigned trial = 0; trial < 12; trial++) begin
      dropped_access_round(trial);
    end
    report("dropped, then reset");

    if (errors == 0) begin
      $display("register_port_tb PASS");
    end else begin
      $display("register_port_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
