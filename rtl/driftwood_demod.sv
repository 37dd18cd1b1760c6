// Walsh turbo demodulator top
module driftwood_demod #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  output logic        west_ready,
  input  logic [63:0] west_data,
  input  logic [1:0]  west_kind,
  input  logic        west_first,
  output logic        east_valid,
  input  logic        east_ready,
  output logic [31:0] east_data,
  output logic        east_last,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  // The checks below sample core_reset_n, and the sequencer samples
  // port_reset_n as its port level.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic port_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_port_n;
  logic front_clk;
  logic decoder_clk;
  logic encoder_clk;

  // Sequencing
  logic input_open;
  logic frame_started;
  logic frame_loaded;
  logic beat_error;
  logic front_start;
  logic front_done;
  logic decoder_start;
  logic decoder_done;
  logic encoder_start;
  logic encoder_done;
  logic first_iteration;
  logic last_iteration;
  logic front_phase;
  logic decoder_phase;
  logic encoder_phase;
  logic last_word_sent;

  // Register crossing
  logic        request_toggle;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        acknowledge_toggle;
  logic [31:0] access_read_data;
  logic        core_ready;

  // Chip banks
  logic [8:0]         bank_write_enable;
  logic [8:0]         bank_write_address;
  logic [63:0]        bank_write_data;
  logic [2:0][2:0]    combiner_read_enable;
  logic [2:0][8:0]    combiner_read_address;
  logic [2:0][2:0]    estimator_read_enable;
  logic [2:0][8:0]    estimator_read_address;
  logic [2:0][191:0]  bank_read_data;

  // Front pass
  logic                   front_active;
  logic [7:0]             front_window;
  logic [5:0]             front_slot;
  logic                   decided_valid;
  logic [5:0]             decided_index;
  logic                   decided_sign;
  logic [2:0]             correlation_valid;
  logic [44:0]            correlation_i;
  logic [44:0]            correlation_q;
  logic                   weight_valid;
  logic [23:0]            weight_i;
  logic [23:0]            weight_q;
  logic [2:0]             lane_valid;
  logic [2:0]             lane_first;
  logic [3*LANES*17-1:0]  lane_products;
  logic                   combined_valid;
  logic                   combined_first;
  logic [LANES*12-1:0]    combined;
  logic                   transform_valid;
  logic                   transform_first;
  logic                   transform_last;
  logic [LANES*6-1:0]     transform_index;
  logic [LANES*18-1:0]    transform_value;

  // Output words
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;

  // Estimates memory bundles
  logic        estimate_load_enable;
  logic        estimate_load_write;
  logic [7:0]  estimate_load_address;
  logic [63:0] estimate_load_write_data;
  logic        estimate_enable;
  logic        estimate_write;
  logic [7:0]  estimate_address;
  logic [63:0] estimate_write_data;
  logic [63:0] estimate_read_data;

  // Forward metric memory bundle
  logic        metric_enable;
  logic        metric_write;
  logic [7:0]  metric_address;
  logic [63:0] metric_write_data;
  logic [63:0] metric_read_data;

  // Channel LLR memory bundles
  logic        llr_estimator_enable;
  logic        llr_estimator_write;
  logic [7:0]  llr_estimator_address;
  logic [31:0] llr_estimator_write_data;
  logic [31:0] llr_estimator_write_mask;
  logic        llr_demapper_enable;
  logic        llr_demapper_write;
  logic [7:0]  llr_demapper_address;
  logic [31:0] llr_demapper_write_data;
  logic [31:0] llr_demapper_write_mask;
  logic        llr_decoder_enable;
  logic        llr_decoder_write;
  logic [7:0]  llr_decoder_address;
  logic [31:0] llr_decoder_write_data;
  logic [31:0] llr_decoder_write_mask;
  logic        llr_encoder_enable;
  logic        llr_encoder_write;
  logic [7:0]  llr_encoder_address;
  logic [31:0] llr_encoder_write_data;
  logic [31:0] llr_encoder_write_mask;
  logic [31:0] llr_read_data;

  // Extrinsic memory bundles
  logic        ext_decoder_a_enable;
  logic        ext_decoder_a_write;
  logic [7:0]  ext_decoder_a_address;
  logic [15:0] ext_decoder_a_write_data;
  logic [15:0] ext_decoder_a_write_mask;
  logic        ext_decoder_b_enable;
  logic        ext_decoder_b_write;
  logic [7:0]  ext_decoder_b_address;
  logic [15:0] ext_decoder_b_write_data;
  logic [15:0] ext_decoder_b_write_mask;
  logic        ext_encoder_a_enable;
  logic        ext_encoder_a_write;
  logic [7:0]  ext_encoder_a_address;
  logic [15:0] ext_encoder_a_write_data;
  logic [15:0] ext_encoder_a_write_mask;
  logic        ext_encoder_b_enable;
  logic        ext_encoder_b_write;
  logic [7:0]  ext_encoder_b_address;
  logic [15:0] ext_encoder_b_write_data;
  logic [15:0] ext_encoder_b_write_mask;
  logic [15:0] ext_a_read_data;
  logic [15:0] ext_b_read_data;

  assign scan_out = 8'd0;

  // Synchronize the resets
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

  // The register port also takes rst_n on reg_clk, so that it can drop a
  // core acknowledge while the core is in reset. Its own reset joins before
  // the synchronizer.
  logic crossing_reset_in_n;

  assign crossing_reset_in_n = rst_n & reg_rst_n;

  reset_sync u_core_reset_port_sync (
    .clk         (reg_clk),
    .reset_n_in  (crossing_reset_in_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_port_n)
  );

  // Open the pass clocks during core reset
  // A reset that is already low when a simulation starts gives the pass units
  // no falling edge, and they would keep their start state until their pass.
  // These clock edges apply the reset to them instead.
  logic front_clock_enable;
  logic decoder_clock_enable;
  logic encoder_clock_enable;

  assign front_clock_enable = front_phase | ~core_reset_n;
  assign decoder_clock_enable = decoder_phase | ~core_reset_n;
  assign encoder_clock_enable = encoder_phase | ~core_reset_n;

  // Gate the pass clocks
  clock_gate u_front_clock_gate (
    .clk       (clk),
    .enable    (front_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  clock_gate u_decoder_clock_gate (
    .clk       (clk),
    .enable    (decoder_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (decoder_clk)
  );

  clock_gate u_encoder_clock_gate (
    .clk       (clk),
    .enable    (encoder_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (encoder_clk)
  );

  // Control group
  input_unit u_input (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .scan_en                  (scan_en),
    .west_valid               (west_valid),
    .west_ready               (west_ready),
    .west_data                (west_data),
    .west_kind                (west_kind),
    .west_first               (west_first),
    .input_open               (input_open),
    .frame_loaded             (frame_loaded),
    .frame_started            (frame_started),
    .beat_error               (beat_error),
    .bank_write_enable        (bank_write_enable),
    .bank_write_address       (bank_write_address),
    .bank_write_data          (bank_write_data),
    .estimate_load_enable     (estimate_load_enable),
    .estimate_load_write      (estimate_load_write),
    .estimate_load_address    (estimate_load_address),
    .estimate_load_write_data (estimate_load_write_data)
  );

  frame_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .input_open         (input_open),
    .frame_started      (frame_started),
    .frame_loaded       (frame_loaded),
    .beat_error         (beat_error),
    .front_start        (front_start),
    .front_done         (front_done),
    .decoder_start      (decoder_start),
    .decoder_done       (decoder_done),
    .encoder_start      (encoder_start),
    .encoder_done       (encoder_done),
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

  register_port u_register_port (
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

  output_unit u_output (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last),
    .east_valid     (east_valid),
    .east_ready     (east_ready),
    .east_data      (east_data),
    .east_last      (east_last),
    .last_word_sent (last_word_sent)
  );

  // Chip banks and fingers
  for (genvar finger = 0; finger < 3; finger++) begin : g_finger
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      chip_bank u_chip_bank (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .write_enable           (bank_write_enable[3*finger+bank]),
        .write_address          (bank_write_address),
        .write_data             (bank_write_data),
        .combiner_read_enable   (combiner_read_enable[finger][bank]),
        .combiner_read_address  (combiner_read_address[finger]),
        .estimator_read_enable  (estimator_read_enable[finger][bank]),
        .estimator_read_address (estimator_read_address[finger]),
        .read_data              (bank_read_data[finger][64*bank +: 64])
      );
    end

    finger_unit #(
      .LANES (LANES)
    ) u_finger (
      .clk                    (front_clk),
      .reset_n                (core_reset_n),
      .scan_en                (scan_en),
      .front_active           (front_active),
      .front_window           (front_window),
      .front_slot             (front_slot),
      .first_iteration        (first_iteration),
      .combiner_read_enable   (combiner_read_enable[finger]),
      .combiner_read_address  (combiner_read_address[finger]),
      .estimator_read_enable  (estimator_read_enable[finger]),
      .estimator_read_address (estimator_read_address[finger]),
      .bank_read_data         (bank_read_data[finger]),
      .decided_valid          (decided_valid),
      .decided_index          (decided_index),
      .decided_sign           (decided_sign),
      .correlation_valid      (correlation_valid[finger]),
      .correlation_i          (correlation_i[15*finger +: 15]),
      .correlation_q          (correlation_q[15*finger +: 15]),
      .weight_valid           (weight_valid),
      .weight_i               (weight_i[8*finger +: 8]),
      .weight_q               (weight_q[8*finger +: 8]),
      .lane_valid             (lane_valid[finger]),
      .lane_first             (lane_first[finger]),
      .lane_products          (lane_products[17*LANES*finger +: 17*LANES])
    );
  end

  // Front pass
  channel_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk                      (front_clk),
    .reset_n                  (core_reset_n),
    .scan_en                  (scan_en),
    .front_start              (front_start),
    .first_iteration          (first_iteration),
    .front_active             (front_active),
    .front_window             (front_window),
    .front_slot               (front_slot),
    .estimate_enable          (estimate_enable),
    .estimate_write           (estimate_write),
    .estimate_address         (estimate_address),
    .estimate_write_data      (estimate_write_data),
    .estimate_read_data       (estimate_read_data),
    .llr_estimator_enable     (llr_estimator_enable),
    .llr_estimator_write      (llr_estimator_write),
    .llr_estimator_address    (llr_estimator_address),
    .llr_estimator_write_data (llr_estimator_write_data),
    .llr_estimator_write_mask (llr_estimator_write_mask),
    .llr_read_data            (llr_read_data),
    .decided_valid            (decided_valid),
    .decided_index            (decided_index),
    .decided_sign             (decided_sign),
    .correlation_valid        (correlation_valid),
    .correlation_i            (correlation_i),
    .correlation_q            (correlation_q),
    .weight_valid             (weight_valid),
    .weight_i                 (weight_i),
    .weight_q                 (weight_q)
  );

  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (front_clk),
    .reset_n        (core_reset_n),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_products  (lane_products),
    .combined_valid (combined_valid),
    .combined_first (combined_first),
    .combined       (combined)
  );

  hadamard_transform #(
    .LANES (LANES)
  ) u_transform (
    .clk             (front_clk),
    .reset_n         (core_reset_n),
    .combined_valid  (combined_valid),
    .combined_first  (combined_first),
    .combined        (combined),
    .transform_valid (transform_valid),
    .transform_first (transform_first),
    .transform_last  (transform_last),
    .transform_index (transform_index),
    .transform_value (transform_value)
  );

  demapper #(
    .LANES (LANES)
  ) u_demapper (
    .clk                     (front_clk),
    .reset_n                 (core_reset_n),
    .front_start             (front_start),
    .front_slot              (front_slot),
    .transform_valid         (transform_valid),
    .transform_first         (transform_first),
    .transform_last          (transform_last),
    .transform_index         (transform_index),
    .transform_value         (transform_value),
    .llr_demapper_enable     (llr_demapper_enable),
    .llr_demapper_write      (llr_demapper_write),
    .llr_demapper_address    (llr_demapper_address),
    .llr_demapper_write_data (llr_demapper_write_data),
    .llr_demapper_write_mask (llr_demapper_write_mask),
    .front_done              (front_done)
  );

  // Decoder and decision pass
  logic [7:0] decision_index;
  logic [2:0] held_decisions;

  siso_decoder u_decoder (
    .clk                      (decoder_clk),
    .reset_n                  (core_reset_n),
    .decoder_start            (decoder_start),
    .first_iteration          (first_iteration),
    .decoder_done             (decoder_done),
    .llr_decoder_enable       (llr_decoder_enable),
    .llr_decoder_write        (llr_decoder_write),
    .llr_decoder_address      (llr_decoder_address),
    .llr_decoder_write_data   (llr_decoder_write_data),
    .llr_decoder_write_mask   (llr_decoder_write_mask),
    .llr_read_data            (llr_read_data),
    .metric_enable            (metric_enable),
    .metric_write             (metric_write),
    .metric_address           (metric_address),
    .metric_write_data        (metric_write_data),
    .metric_read_data         (metric_read_data),
    .ext_decoder_a_enable     (ext_decoder_a_enable),
    .ext_decoder_a_write      (ext_decoder_a_write),
    .ext_decoder_a_address    (ext_decoder_a_address),
    .ext_decoder_a_write_data (ext_decoder_a_write_data),
    .ext_decoder_a_write_mask (ext_decoder_a_write_mask),
    .ext_a_read_data          (ext_a_read_data),
    .ext_decoder_b_enable     (ext_decoder_b_enable),
    .ext_decoder_b_write      (ext_decoder_b_write),
    .ext_decoder_b_address    (ext_decoder_b_address),
    .ext_decoder_b_write_data (ext_decoder_b_write_data),
    .ext_decoder_b_write_mask (ext_decoder_b_write_mask),
    .ext_b_read_data          (ext_b_read_data),
    .decision_index           (decision_index),
    .held_decisions           (held_decisions)
  );

  symbol_encoder u_encoder (
    .clk                      (encoder_clk),
    .reset_n                  (core_reset_n),
    .encoder_start            (encoder_start),
    .last_iteration           (last_iteration),
    .encoder_done             (encoder_done),
    .ext_encoder_a_enable     (ext_encoder_a_enable),
    .ext_encoder_a_write      (ext_encoder_a_write),
    .ext_encoder_a_address    (ext_encoder_a_address),
    .ext_encoder_a_write_data (ext_encoder_a_write_data),
    .ext_encoder_a_write_mask (ext_encoder_a_write_mask),
    .ext_encoder_b_enable     (ext_encoder_b_enable),
    .ext_encoder_b_write      (ext_encoder_b_write),
    .ext_encoder_b_address    (ext_encoder_b_address),
    .ext_encoder_b_write_data (ext_encoder_b_write_data),
    .ext_encoder_b_write_mask (ext_encoder_b_write_mask),
    .ext_a_read_data          (ext_a_read_data),
    .ext_b_read_data          (ext_b_read_data),
    .llr_encoder_enable       (llr_encoder_enable),
    .llr_encoder_write        (llr_encoder_write),
    .llr_encoder_address      (llr_encoder_address),
    .llr_encoder_write_data   (llr_encoder_write_data),
    .llr_encoder_write_mask   (llr_encoder_write_mask),
    .word_valid               (word_valid),
    .word_ready               (word_ready),
    .word_data                (word_data),
    .word_last                (word_last),
    .decision_index           (decision_index),
    .held_decisions           (held_decisions)
  );

  // Shared memories
  // Every bundle is zero while its enable is low, so the users of a macro
  // are combined by OR.
  sram_256x64 u_estimates (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (estimate_load_enable | estimate_enable),
    .write      (estimate_load_write | estimate_write),
    .address    (estimate_load_address | estimate_address),
    .write_data (estimate_load_write_data | estimate_write_data),
    .read_data  (estimate_read_data)
  );

  sram_256x64 u_metrics (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (metric_enable),
    .write      (metric_write),
    .address    (metric_address),
    .write_data (metric_write_data),
    .read_data  (metric_read_data)
  );

  sram_256x32 u_llrs (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (llr_estimator_enable | llr_demapper_enable | llr_decoder_enable | llr_encoder_enable),
    .write      (llr_estimator_write | llr_demapper_write | llr_decoder_write | llr_encoder_write),
    .address    (llr_estimator_address | llr_demapper_address | llr_decoder_address | llr_encoder_address),
    .write_data (llr_estimator_write_data | llr_demapper_write_data | llr_decoder_write_data | llr_encoder_write_data),
    .write_mask (llr_estimator_write_mask | llr_demapper_write_mask | llr_decoder_write_mask | llr_encoder_write_mask),
    .read_data  (llr_read_data)
  );

  sram_2p_256x16 u_extrinsics (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .a_enable     (ext_decoder_a_enable | ext_encoder_a_enable),
    .a_write      (ext_decoder_a_write | ext_encoder_a_write),
    .a_address    (ext_decoder_a_address | ext_encoder_a_address),
    .a_write_data (ext_decoder_a_write_data | ext_encoder_a_write_data),
    .a_write_mask (ext_decoder_a_write_mask | ext_encoder_a_write_mask),
    .a_read_data  (ext_a_read_data),
    .b_enable     (ext_decoder_b_enable | ext_encoder_b_enable),
    .b_write      (ext_decoder_b_write | ext_encoder_b_write),
    .b_address    (ext_decoder_b_address | ext_encoder_b_address),
    .b_write_data (ext_decoder_b_write_data | ext_encoder_b_write_data),
    .b_write_mask (ext_decoder_b_write_mask | ext_encoder_b_write_mask),
    .b_read_data  (ext_b_read_data)
  );

  // Check macro sharing
  // The chip banks share one write address and data bus, so a write to any
  // bank must also not meet a read of another.
  for (genvar bank = 0; bank < 9; bank++) begin : g_bank_check
    bank_single_user: assert property (@(posedge clk) disable iff (!core_reset_n)
      $onehot0({bank_write_enable[bank],
                combiner_read_enable[bank/3][bank%3],
                estimator_read_enable[bank/3][bank%3]}));
  end

  banks_write_alone: assert property (@(posedge clk) disable iff (!core_reset_n)
    !((|bank_write_enable) && ((|combiner_read_enable) || (|estimator_read_enable))));

  estimates_single_user: assert property (@(posedge clk) disable iff (!core_reset_n)
    $onehot0({estimate_load_enable, estimate_enable}));

  llrs_single_user: assert property (@(posedge clk) disable iff (!core_reset_n)
    $onehot0({llr_estimator_enable, llr_demapper_enable, llr_decoder_enable, llr_encoder_enable}));

  extrinsics_port_a_single_user: assert property (@(posedge clk) disable iff (!core_reset_n)
    $onehot0({ext_decoder_a_enable, ext_encoder_a_enable}));

  extrinsics_port_b_single_user: assert property (@(posedge clk) disable iff (!core_reset_n)
    $onehot0({ext_decoder_b_enable, ext_encoder_b_enable}));

  // Check that idle bundles are zero
  // A field left set while its enable is low reaches the macro through the OR
  // and corrupts the access of another user.
  estimate_load_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !estimate_load_enable |-> !(|{estimate_load_write, estimate_load_address, estimate_load_write_data}));

  estimate_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !estimate_enable |-> !(|{estimate_write, estimate_address, estimate_write_data}));

  llr_estimator_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !llr_estimator_enable |-> !(|{llr_estimator_write, llr_estimator_address,
                                  llr_estimator_write_data, llr_estimator_write_mask}));

  llr_demapper_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !llr_demapper_enable |-> !(|{llr_demapper_write, llr_demapper_address,
                                 llr_demapper_write_data, llr_demapper_write_mask}));

  llr_decoder_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !llr_decoder_enable |-> !(|{llr_decoder_write, llr_decoder_address,
                                llr_decoder_write_data, llr_decoder_write_mask}));

  llr_encoder_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !llr_encoder_enable |-> !(|{llr_encoder_write, llr_encoder_address,
                                llr_encoder_write_data, llr_encoder_write_mask}));

  ext_decoder_a_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !ext_decoder_a_enable |-> !(|{ext_decoder_a_write, ext_decoder_a_address,
                                  ext_decoder_a_write_data, ext_decoder_a_write_mask}));

  ext_decoder_b_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !ext_decoder_b_enable |-> !(|{ext_decoder_b_write, ext_decoder_b_address,
                                  ext_decoder_b_write_data, ext_decoder_b_write_mask}));

  ext_encoder_a_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !ext_encoder_a_enable |-> !(|{ext_encoder_a_write, ext_encoder_a_address,
                                  ext_encoder_a_write_data, ext_encoder_a_write_mask}));

  ext_encoder_b_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
    !ext_encoder_b_enable |-> !(|{ext_encoder_b_write, ext_encoder_b_address,
                                  ext_encoder_b_write_data, ext_encoder_b_write_mask}));

endmodule
