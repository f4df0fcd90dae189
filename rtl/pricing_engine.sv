// Pricing engine top

module pricing_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         req_ready,

  input  logic         tick_valid,
  input  logic [95:0]  tick_data,

  output logic         quote_valid,
  output logic [127:0] quote_data,
  input  logic         quote_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  if (LANES < 2 || LANES > 3) begin : lanes_check
    $error("LANES must be 2 or 3, not %0d", LANES);
  end

  // resets
  logic                   reset;
  logic                   port_reset;
  logic                   early_reset;
  logic                   ring_reset;
  logic                   ring_port_reset;
  logic                   ring_early_reset;

  // terms table
  logic                   control_terms_request;
  logic                   control_terms_write;
  logic [9:0]             control_terms_address;
  logic [127:0]           control_terms_wdata;
  logic                   control_terms_grant;
  logic                   control_terms_rvalid;
  logic                   solver_terms_request;
  logic [9:0]             solver_terms_address;
  logic                   solver_terms_grant;
  logic                   solver_terms_rvalid;
  logic                   intake_request;
  logic [9:0]             intake_address;
  logic                   intake_grant;
  logic                   intake_rvalid;
  logic [127:0]           terms_rdata;

  // benchmark table
  logic                   control_bench_request;
  logic                   control_bench_write;
  logic [6:0]             control_bench_address;
  logic [63:0]            control_bench_wdata;
  logic                   control_bench_grant;
  logic                   control_bench_rvalid;
  logic                   solver_bench_request;
  logic                   solver_bench_write;
  logic [6:0]             solver_bench_address;
  logic [63:0]            solver_bench_wdata;
  logic                   solver_bench_grant;
  logic                   solver_bench_rvalid;
  logic                   dispatch_request;
  logic [6:0]             dispatch_address;
  logic                   dispatch_grant;
  logic                   dispatch_rvalid;
  logic [63:0]            bench_rdata;

  // request store
  logic                   push_valid;
  logic                   push_ready;
  logic [127:0]           push_record;
  logic [8:0]             store_count;
  logic                   record_valid;
  logic [127:0]           record;
  logic                   record_ready;

  // accrual unit
  logic                   accrual_in_valid;
  logic [23:0]            accrual_in_coupon;
  logic [1:0]             accrual_in_frequency;
  logic [8:0]             accrual_in_difference;
  logic [27:0]            accrual_in_reciprocal;
  logic [4:0]             accrual_in_id;
  logic                   accrual_out_valid;
  logic [39:0]            accrual_out_coupon;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            accrual_out_accrued;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0]            accrual_out_remaining;
  logic [39:0]            accrual_out_interest;
  logic                   accrual_out_error;
  logic [4:0]             accrual_out_id;
  logic                   solver_accrual_valid;
  logic [23:0]            solver_accrual_coupon;
  logic [1:0]             solver_accrual_frequency;
  logic [8:0]             solver_accrual_difference;
  logic [27:0]            solver_accrual_reciprocal;
  logic [4:0]             solver_accrual_id;
  logic                   solver_accrual_ready;

  // reciprocal unit
  logic                   recip_in_valid;
  logic [55:0]            recip_in_value;
  logic [4:0]             recip_in_id;
  logic                   recip_out_valid;
  logic [36:0]            recip_out_recip;
  logic [5:0]             recip_out_lead;
  logic [4:0]             recip_out_id;
  logic                   solver_recip_valid;
  logic [55:0]            solver_recip_value;
  logic [4:0]             solver_recip_id;
  logic                   solver_recip_ready;

  // quote reservations
  logic                   reserve_valid;
  logic                   reserve_ready;
  logic [4:0]             reserve_index;
  logic [11:0]            reserve_tag;
  logic [35:0]            reserve_yield;
  logic [31:0]            reserve_accrued;
  logic [1:0]             reserve_status;

  // lanes
  logic [LANES-1:0]       lane_load_ready;
  logic [LANES-1:0][1:0]  lane_load_slot;
  logic [LANES-1:0]       lane_load_valid;
  logic [LANES-1:0]       lane_load_request;
  logic [LANES-1:0][4:0]  lane_load_id;
  logic [LANES-1:0][31:0] lane_load_mult;
  logic [LANES-1:0][7:0]  lane_load_steps;
  logic [LANES-1:0][41:0] lane_load_first;
  logic [LANES-1:0][47:0] lane_load_coef;
  logic [LANES-1:0][39:0] lane_load_dec;
  logic [LANES-1:0]       lane_load_scaled;
  logic [LANES-1:0][31:0] lane_load_tail_mult;
  logic [LANES-1:0][39:0] lane_load_interest;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0]       lane_result_request;
  logic [LANES-1:0][4:0]  lane_result_id;
  logic [LANES-1:0][40:0] lane_result_value;
  logic [LANES-1:0]       lane_result_overflow;

  // solver slots and passes
  logic                   solver_hold;
  logic                   solver_slots_held;
  logic [3:0]             pass_valid;
  logic [3:0]             pass_taken;
  logic [3:0][31:0]       pass_mult;
  logic [3:0][7:0]        pass_steps;
  logic [3:0][41:0]       pass_first;
  logic [3:0][47:0]       pass_coef;
  logic [3:0][39:0]       pass_dec;
  logic [3:0]             pass_scaled;

  // ring commands
  logic                   command_toggle;
  logic [2:0]             command_code;
  logic [9:0]             command_address;
  logic [127:0]           command_data;
  logic                   acknowledge_toggle;
  logic [127:0]           response_data;
  logic                   bench_write_event;
  logic [6:0]             bench_write_index;

  // counter events
  logic                   count_request;
  logic                   count_quote;
  logic                   count_quote_error;
  logic                   count_tick_received;
  logic                   count_tick_solved;
  logic                   count_tick_dropped;
  logic                   count_tick_cancelled;
  logic                   count_tick_failed;

  // Tie the scan outputs low until the flow stitches the chains.
  assign scan_out = 16'd0;

  reset_synchronizer u_reset_main (
    .clk           (clk),
    .reset_n_async (rst_n),
    .logic_reset   (reset),
    .port_reset    (port_reset),
    .early_reset   (early_reset)
  );

  reset_synchronizer u_reset_ring (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .logic_reset   (ring_reset),
    .port_reset    (ring_port_reset),
    .early_reset   (ring_early_reset)
  );

  request_intake u_intake (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .intake_request (intake_request),
    .intake_address (intake_address),
    .intake_grant   (intake_grant),
    .intake_rvalid  (intake_rvalid),
    .intake_rdata   (terms_rdata),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_record    (push_record),
    .store_count    (store_count),
    .count_request  (count_request)
  );

  terms_table u_terms (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .control_request (control_terms_request),
    .control_write   (control_terms_write),
    .control_address (control_terms_address),
    .control_wdata   (control_terms_wdata),
    .control_grant   (control_terms_grant),
    .control_rvalid  (control_terms_rvalid),
    .solver_request  (solver_terms_request),
    .solver_address  (solver_terms_address),
    .solver_grant    (solver_terms_grant),
    .solver_rvalid   (solver_terms_rvalid),
    .intake_request  (intake_request),
    .intake_address  (intake_address),
    .intake_grant    (intake_grant),
    .intake_rvalid   (intake_rvalid),
    .rdata           (terms_rdata)
  );

  request_store u_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_record  (push_record),
    .record_valid (record_valid),
    .record       (record),
    .record_ready (record_ready),
    .count        (store_count)
  );

  benchmark_table u_bench (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .control_request  (control_bench_request),
    .control_write    (control_bench_write),
    .control_address  (control_bench_address),
    .control_wdata    (control_bench_wdata),
    .control_grant    (control_bench_grant),
    .control_rvalid   (control_bench_rvalid),
    .solver_request   (solver_bench_request),
    .solver_write     (solver_bench_write),
    .solver_address   (solver_bench_address),
    .solver_wdata     (solver_bench_wdata),
    .solver_grant     (solver_bench_grant),
    .solver_rvalid    (solver_bench_rvalid),
    .dispatch_request (dispatch_request),
    .dispatch_address (dispatch_address),
    .dispatch_grant   (dispatch_grant),
    .dispatch_rvalid  (dispatch_rvalid),
    .rdata            (bench_rdata)
  );

  dispatcher #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .record_valid              (record_valid),
    .record                    (record),
    .record_ready              (record_ready),
    .dispatch_request          (dispatch_request),
    .dispatch_address          (dispatch_address),
    .dispatch_grant            (dispatch_grant),
    .dispatch_rvalid           (dispatch_rvalid),
    .dispatch_rdata            (bench_rdata),
    .accrual_in_valid          (accrual_in_valid),
    .accrual_in_coupon         (accrual_in_coupon),
    .accrual_in_frequency      (accrual_in_frequency),
    .accrual_in_difference     (accrual_in_difference),
    .accrual_in_reciprocal     (accrual_in_reciprocal),
    .accrual_in_id             (accrual_in_id),
    .accrual_out_valid         (accrual_out_valid),
    .accrual_out_coupon        (accrual_out_coupon),
    .accrual_out_remaining     (accrual_out_remaining),
    .accrual_out_interest      (accrual_out_interest),
    .accrual_out_error         (accrual_out_error),
    .accrual_out_id            (accrual_out_id),
    .solver_accrual_valid      (solver_accrual_valid),
    .solver_accrual_coupon     (solver_accrual_coupon),
    .solver_accrual_frequency  (solver_accrual_frequency),
    .solver_accrual_difference (solver_accrual_difference),
    .solver_accrual_reciprocal (solver_accrual_reciprocal),
    .solver_accrual_id         (solver_accrual_id),
    .solver_accrual_ready      (solver_accrual_ready),
    .recip_in_valid            (recip_in_valid),
    .recip_in_value            (recip_in_value),
    .recip_in_id               (recip_in_id),
    .recip_out_valid           (recip_out_valid),
    .recip_out_recip           (recip_out_recip),
    .recip_out_lead            (recip_out_lead),
    .recip_out_id              (recip_out_id),
    .solver_recip_valid        (solver_recip_valid),
    .solver_recip_value        (solver_recip_value),
    .solver_recip_id           (solver_recip_id),
    .solver_recip_ready        (solver_recip_ready),
    .reserve_ready             (reserve_ready),
    .reserve_index             (reserve_index),
    .reserve_valid             (reserve_valid),
    .reserve_tag               (reserve_tag),
    .reserve_yield             (reserve_yield),
    .reserve_accrued           (reserve_accrued),
    .reserve_status            (reserve_status),
    .lane_load_ready           (lane_load_ready),
    .lane_load_slot            (lane_load_slot),
    .lane_load_valid           (lane_load_valid),
    .lane_load_request         (lane_load_request),
    .lane_load_id              (lane_load_id),
    .lane_load_mult            (lane_load_mult),
    .lane_load_steps           (lane_load_steps),
    .lane_load_first           (lane_load_first),
    .lane_load_coef            (lane_load_coef),
    .lane_load_dec             (lane_load_dec),
    .lane_load_scaled          (lane_load_scaled),
    .lane_load_tail_mult       (lane_load_tail_mult),
    .lane_load_interest        (lane_load_interest),
    .solver_hold               (solver_hold),
    .solver_slots_held         (solver_slots_held),
    .pass_valid                (pass_valid),
    .pass_taken                (pass_taken),
    .pass_mult                 (pass_mult),
    .pass_steps                (pass_steps),
    .pass_first                (pass_first),
    .pass_coef                 (pass_coef),
    .pass_dec                  (pass_dec),
    .pass_scaled               (pass_scaled)
  );

  reciprocal_unit u_recip (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (recip_in_valid),
    .in_value  (recip_in_value),
    .in_id     (recip_in_id),
    .out_valid (recip_out_valid),
    .out_recip (recip_out_recip),
    .out_lead  (recip_out_lead),
    .out_id    (recip_out_id)
  );

  accrual_unit u_accrual (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (accrual_in_valid),
    .in_coupon     (accrual_in_coupon),
    .in_frequency  (accrual_in_frequency),
    .in_difference (accrual_in_difference),
    .in_reciprocal (accrual_in_reciprocal),
    .in_id         (accrual_in_id),
    .out_valid     (accrual_out_valid),
    .out_coupon    (accrual_out_coupon),
    .out_accrued   (accrual_out_accrued),
    .out_remaining (accrual_out_remaining),
    .out_interest  (accrual_out_interest),
    .out_error     (accrual_out_error),
    .out_id        (accrual_out_id)
  );

  for (genvar i = 0; i < LANES; i++) begin : lanes
    pricing_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .load_ready      (lane_load_ready[i]),
      .load_slot       (lane_load_slot[i]),
      .load_valid      (lane_load_valid[i]),
      .load_request    (lane_load_request[i]),
      .load_id         (lane_load_id[i]),
      .load_mult       (lane_load_mult[i]),
      .load_steps      (lane_load_steps[i]),
      .load_first      (lane_load_first[i]),
      .load_coef       (lane_load_coef[i]),
      .load_dec        (lane_load_dec[i]),
      .load_scaled     (lane_load_scaled[i]),
      .load_tail_mult  (lane_load_tail_mult[i]),
      .load_interest   (lane_load_interest[i]),
      .result_valid    (lane_result_valid[i]),
      .result_request  (lane_result_request[i]),
      .result_id       (lane_result_id[i]),
      .result_value    (lane_result_value[i]),
      .result_overflow (lane_result_overflow[i])
    );
  end

  tick_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk                       (clk),
    .reset                     (reset),
    .port_reset                (port_reset),
    .scan_en                   (scan_en),
    .tick_valid                (tick_valid),
    .tick_data                 (tick_data),
    .bench_request             (solver_bench_request),
    .bench_write               (solver_bench_write),
    .bench_address             (solver_bench_address),
    .bench_wdata               (solver_bench_wdata),
    .bench_grant               (solver_bench_grant),
    .bench_rvalid              (solver_bench_rvalid),
    .bench_rdata               (bench_rdata),
    .terms_request             (solver_terms_request),
    .terms_address             (solver_terms_address),
    .terms_grant               (solver_terms_grant),
    .terms_rvalid              (solver_terms_rvalid),
    .terms_rdata               (terms_rdata),
    .solver_accrual_valid      (solver_accrual_valid),
    .solver_accrual_coupon     (solver_accrual_coupon),
    .solver_accrual_frequency  (solver_accrual_frequency),
    .solver_accrual_difference (solver_accrual_difference),
    .solver_accrual_reciprocal (solver_accrual_reciprocal),
    .solver_accrual_id         (solver_accrual_id),
    .solver_accrual_ready      (solver_accrual_ready),
    .accrual_out_valid         (accrual_out_valid),
    .accrual_out_coupon        (accrual_out_coupon),
    .accrual_out_remaining     (accrual_out_remaining),
    .accrual_out_interest      (accrual_out_interest),
    .accrual_out_error         (accrual_out_error),
    .accrual_out_id            (accrual_out_id),
    .solver_recip_valid        (solver_recip_valid),
    .solver_recip_value        (solver_recip_value),
    .solver_recip_id           (solver_recip_id),
    .solver_recip_ready        (solver_recip_ready),
    .recip_out_valid           (recip_out_valid),
    .recip_out_recip           (recip_out_recip),
    .recip_out_lead            (recip_out_lead),
    .recip_out_id              (recip_out_id),
    .solver_hold               (solver_hold),
    .solver_slots_held         (solver_slots_held),
    .pass_valid                (pass_valid),
    .pass_taken                (pass_taken),
    .pass_mult                 (pass_mult),
    .pass_steps                (pass_steps),
    .pass_first                (pass_first),
    .pass_coef                 (pass_coef),
    .pass_dec                  (pass_dec),
    .pass_scaled               (pass_scaled),
    .lane_result_valid         (lane_result_valid),
    .lane_result_request       (lane_result_request),
    .lane_result_id            (lane_result_id),
    .lane_result_value         (lane_result_value),
    .lane_result_overflow      (lane_result_overflow),
    .bench_write_event         (bench_write_event),
    .bench_write_index         (bench_write_index),
    .count_tick_received       (count_tick_received),
    .count_tick_solved         (count_tick_solved),
    .count_tick_dropped        (count_tick_dropped),
    .count_tick_cancelled      (count_tick_cancelled),
    .count_tick_failed         (count_tick_failed)
  );

  quote_output #(
    .LANES (LANES)
  ) u_quote (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .reserve_valid        (reserve_valid),
    .reserve_ready        (reserve_ready),
    .reserve_index        (reserve_index),
    .reserve_tag          (reserve_tag),
    .reserve_yield        (reserve_yield),
    .reserve_accrued      (reserve_accrued),
    .reserve_status       (reserve_status),
    .lane_result_valid    (lane_result_valid),
    .lane_result_request  (lane_result_request),
    .lane_result_id       (lane_result_id),
    .lane_result_value    (lane_result_value),
    .lane_result_overflow (lane_result_overflow),
    .quote_valid          (quote_valid),
    .quote_data           (quote_data),
    .quote_ready          (quote_ready),
    .count_quote          (count_quote),
    .count_quote_error    (count_quote_error)
  );

  control_registers u_control (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .ring_early_reset     (ring_early_reset),
    .command_toggle       (command_toggle),
    .command_code         (command_code),
    .command_address      (command_address),
    .command_data         (command_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .terms_request        (control_terms_request),
    .terms_write          (control_terms_write),
    .terms_address        (control_terms_address),
    .terms_wdata          (control_terms_wdata),
    .terms_grant          (control_terms_grant),
    .terms_rvalid         (control_terms_rvalid),
    .terms_rdata          (terms_rdata),
    .bench_request        (control_bench_request),
    .bench_write          (control_bench_write),
    .bench_address        (control_bench_address),
    .bench_wdata          (control_bench_wdata),
    .bench_grant          (control_bench_grant),
    .bench_rvalid         (control_bench_rvalid),
    .bench_rdata          (bench_rdata),
    .count_request        (count_request),
    .count_quote          (count_quote),
    .count_quote_error    (count_quote_error),
    .count_tick_received  (count_tick_received),
    .count_tick_solved    (count_tick_solved),
    .count_tick_dropped   (count_tick_dropped),
    .count_tick_cancelled (count_tick_cancelled),
    .count_tick_failed    (count_tick_failed),
    .bench_write_event    (bench_write_event),
    .bench_write_index    (bench_write_index)
  );

  ring_node u_ring (
    .ring_clk           (ring_clk),
    .reset              (ring_reset),
    .port_reset         (ring_port_reset),
    .scan_en            (scan_en),
    .main_early_reset   (early_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .command_toggle     (command_toggle),
    .command_code       (command_code),
    .command_address    (command_address),
    .command_data       (command_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

endmodule
