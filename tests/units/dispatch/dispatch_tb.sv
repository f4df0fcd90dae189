// Dispatcher unit testbench

`timescale 1ps/1ps

module dispatch_tb;

  import pricing_model::*;

  localparam int LANES = 2;
  localparam int QUOTE_ENTRIES = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #485 clk = ~clk;

  // Dispatcher ports
  logic                   record_valid;
  logic [127:0]           record;
  logic                   record_ready;
  logic                   dispatch_request;
  logic [6:0]             dispatch_address;
  logic                   dispatch_grant;
  logic                   dispatch_rvalid;
  logic [63:0]            dispatch_rdata;
  logic                   accrual_in_valid;
  logic [23:0]            accrual_in_coupon;
  logic [1:0]             accrual_in_frequency;
  logic [8:0]             accrual_in_difference;
  logic [27:0]            accrual_in_reciprocal;
  logic [4:0]             accrual_in_id;
  logic                   accrual_out_valid;
  logic [39:0]            accrual_out_coupon;
  logic [31:0]            accrual_out_accrued;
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
  logic                   reserve_ready;
  logic [4:0]             reserve_index;
  logic                   reserve_valid;
  logic [11:0]            reserve_tag;
  logic [35:0]            reserve_yield;
  logic [31:0]            reserve_accrued;
  logic [1:0]             reserve_status;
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

  // Lane results
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0]       lane_result_request;
  logic [LANES-1:0][4:0]  lane_result_id;
  logic [LANES-1:0][40:0] lane_result_value;
  logic [LANES-1:0]       lane_result_overflow;

  dispatcher #(
    .LANES (LANES)
  ) dut (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (1'b0),
    .record_valid              (record_valid),
    .record                    (record),
    .record_ready              (record_ready),
    .dispatch_request          (dispatch_request),
    .dispatch_address          (dispatch_address),
    .dispatch_grant            (dispatch_grant),
    .dispatch_rvalid           (dispatch_rvalid),
    .dispatch_rdata            (dispatch_rdata),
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

  // Units: the real ones, or behavioral stand-ins
`ifdef REAL_UNITS
  accrual_unit u_accrual (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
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

  reciprocal_unit u_recip (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (recip_in_valid),
    .in_value  (recip_in_value),
    .in_id     (recip_in_id),
    .out_valid (recip_out_valid),
    .out_recip (recip_out_recip),
    .out_lead  (recip_out_lead),
    .out_id    (recip_out_id)
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    pricing_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .load_ready      (lane_load_ready[l]),
      .load_slot       (lane_load_slot[l]),
      .load_valid      (lane_load_valid[l]),
      .load_request    (lane_load_request[l]),
      .load_id         (lane_load_id[l]),
      .load_mult       (lane_load_mult[l]),
      .load_steps      (lane_load_steps[l]),
      .load_first      (lane_load_first[l]),
      .load_coef       (lane_load_coef[l]),
      .load_dec        (lane_load_dec[l]),
      .load_scaled     (lane_load_scaled[l]),
      .load_tail_mult  (lane_load_tail_mult[l]),
      .load_interest   (lane_load_interest[l]),
      .result_valid    (lane_result_valid[l]),
      .result_request  (lane_result_request[l]),
      .result_id       (lane_result_id[l]),
      .result_value    (lane_result_value[l]),
      .result_overflow (lane_result_overflow[l])
    );
  end

`else
  accrual_standin u_accrual (
    .clk           (clk),
    .reset         (reset),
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

  recip_standin u_recip (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (recip_in_valid),
    .in_value  (recip_in_value),
    .in_id     (recip_in_id),
    .out_valid (recip_out_valid),
    .out_recip (recip_out_recip),
    .out_lead  (recip_out_lead),
    .out_id    (recip_out_id)
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane_standin u_lane (
      .clk             (clk),
      .reset           (reset),
      .load_ready      (lane_load_ready[l]),
      .load_slot       (lane_load_slot[l]),
      .load_valid      (lane_load_valid[l]),
      .load_request    (lane_load_request[l]),
      .load_id         (lane_load_id[l]),
      .load_mult       (lane_load_mult[l]),
      .load_steps      (lane_load_steps[l]),
      .load_first      (lane_load_first[l]),
      .load_coef       (lane_load_coef[l]),
      .load_dec        (lane_load_dec[l]),
      .load_scaled     (lane_load_scaled[l]),
      .load_tail_mult  (lane_load_tail_mult[l]),
      .load_interest   (lane_load_interest[l]),
      .result_valid    (lane_result_valid[l]),
      .result_request  (lane_result_request[l]),
      .result_id       (lane_result_id[l]),
      .result_value    (lane_result_value[l]),
      .result_overflow (lane_result_overflow[l])
    );
  end

`endif

  // Counts
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 20) begin
        $display("  FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Stimulus knobs
  int stall_bench = 0;
  int stall_reserve = 0;
  int solver_traffic = 0;

  // Control outputs are known once reset has acted (seen in four-state simulation)
  always @(posedge clk) begin
    if (!reset && cycle > 8) begin
      check(!$isunknown({record_ready, dispatch_request, accrual_in_valid, recip_in_valid, reserve_valid, lane_load_valid,
                         pass_taken, solver_slots_held, solver_accrual_ready, solver_recip_ready}), "control output unknown");
    end
  end

  // Request store
  logic [127:0] store_queue [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      record_valid <= 1'b0;
    end
    else begin
      if (record_valid && record_ready) begin
        void'(store_queue.pop_front());
      end
      record_valid <= store_queue.size() > 0;
      record <= store_queue.size() > 0 ? store_queue[0] : '0;
    end
  end

  // Benchmark table, with another requester that takes it at random
  logic signed [35:0] bench_yield [128];
  logic bench_other;
  logic held_request;
  logic [6:0] held_address;
  logic read_pending;
  logic [63:0] read_data;
  logic signed [35:0] spread_reads [$];

  assign dispatch_grant = dispatch_request & ~bench_other;

  always @(posedge clk) begin
    if (reset) begin
      held_request <= 1'b0;
      bench_other <= 1'b0;
      read_pending <= 1'b0;
      dispatch_rvalid <= 1'b0;
    end
    else begin
      bench_other <= ($urandom_range(99) < stall_bench);
      read_pending <= dispatch_grant;
      dispatch_rvalid <= read_pending;
      dispatch_rdata <= read_data;
      if (dispatch_grant) begin
        read_data <= make_bench_entry(bench_yield[dispatch_address], 10'($urandom_range(1023)));
        spread_reads.push_back(bench_yield[dispatch_address]);
      end
      if (held_request && dispatch_address != held_address) begin
        check(1'b0, "benchmark address changed before its grant");
      end
      held_request <= dispatch_request && !dispatch_grant;
      held_address <= dispatch_address;
    end
  end

  // Expected reservations, in pop order
  logic [127:0] popped [$];

  always @(posedge clk) begin
    if (!reset && record_valid && record_ready) begin
      popped.push_back(record);
    end
  end

  // Rates sent to the reciprocal unit, checked per entry of the dispatcher
  logic [127:0] entry_record [4];
  logic signed [35:0] entry_bench [4];
  logic [1:0] spread_entries [$];
  int rate_checks = 0;

  always @(posedge clk) begin
    logic signed [36:0] sum;
    logic signed [35:0] rate;
    logic [39:0] coupon_period;
    logic [36:0] fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic error;
    logic [36:0] period_rate;
    logic [36:0] first_rate;
    logic [31:0] factor;
    logic [31:0] first_factor;
    logic out_of_range;
    logic [1:0] index;
    if (reset) begin
      spread_entries.delete();
    end
    else begin
      if (record_valid && record_ready) begin
        entry_record[accrual_in_id[1:0]] = record;
        if (record[12]) begin
          spread_entries.push_back(accrual_in_id[1:0]);
        end
      end
      if (dispatch_grant) begin
        entry_bench[spread_entries.pop_front()] = bench_yield[dispatch_address];
      end
      if (recip_in_valid && !recip_in_id[4]) begin
        index = recip_in_id[1:0];
        sum = 37'($signed(entry_record[index][48:13])) + (entry_record[index][12] ? 37'(entry_bench[index]) : 37'sd0);
        rate = sum[35:0];
        if (!entry_record[index][127] && sum > 0 && sum < 37'sh8_0000_0000) begin
          accrual(entry_record[index][79:56], entry_record[index][81:80], entry_record[index][98:90], entry_record[index][126:99],
                  coupon_period, fraction, remaining, interest, error);
          discount(rate, entry_record[index][81:80], remaining, period_rate, first_rate, factor, first_factor, out_of_range);
          if (recip_in_id[2]) begin
            check(recip_in_value == 56'h4_0000_0000 + 56'(first_rate), $sformatf("tag %0d: 2^34 + u", entry_record[index][11:0]));
          end
          else begin
            check(recip_in_value == 56'h4_0000_0000 + 56'(period_rate), $sformatf("tag %0d: 2^34 + x", entry_record[index][11:0]));
          end
          rate_checks++;
        end
      end
    end
  end

  // Quote output: 16 entries, the lowest free one offered
  typedef struct {
    logic [31:0] mult;
    logic [7:0]  steps;
    logic [41:0] first;
    logic [47:0] coef;
    logic [31:0] tail_mult;
    logic [39:0] interest;
  } context_t;

  logic [QUOTE_ENTRIES-1:0] quote_used;
  logic [QUOTE_ENTRIES-1:0] quote_priced;
  logic [QUOTE_ENTRIES-1:0] quote_loaded;
  context_t expected_context [QUOTE_ENTRIES];
  int reservations = 0;
  int priced_reservations = 0;
  int status_count [4] = '{0, 0, 0, 0};
  int request_loads = 0;
  int request_results = 0;

  function automatic int lowest_free(input logic [QUOTE_ENTRIES-1:0] used);
    for (int i = 0; i < QUOTE_ENTRIES; i++) begin
      if (!used[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [QUOTE_ENTRIES-1:0] used;
    logic [127:0] source;
    logic signed [35:0] bench_rate;
    quote_fields_t quote;
    request_trace_t trace;
    logic [1:0] status;
    int free;
    used = quote_used;
    if (reset) begin
      used = '0;
      quote_priced <= '0;
      quote_loaded <= '0;
    end
    else begin
      // Check a reservation against the model
      if (reserve_valid) begin
        check(reserve_ready, "reservation without reserve_ready");
        check(!used[reserve_index], "reservation of a used quote entry");
        check(popped.size() > 0, "reservation with no popped record");
        if (popped.size() > 0) begin
          source = popped.pop_front();
          bench_rate = 36'sd0;
          if (source[12]) begin
            check(spread_reads.size() > 0, "spread request reserved before its benchmark read");
            if (spread_reads.size() > 0) begin
              bench_rate = spread_reads.pop_front();
            end
          end
          price_record(source, bench_rate, quote, trace);
          status = (quote.status == PRICE_RANGE) ? PRICED : quote.status;
          check(reserve_tag == source[11:0], $sformatf("reservation tag %0d, expected %0d", reserve_tag, source[11:0]));
          check(reserve_status == status, $sformatf("tag %0d: status %0d, expected %0d", source[11:0], reserve_status, status));
          check(reserve_yield == quote.rate, $sformatf("tag %0d: yield %0h, expected %0h", source[11:0], reserve_yield, quote.rate));
          check(reserve_accrued == (status == PRICED ? quote.accrued : 32'd0),
                $sformatf("tag %0d: accrued %0h, expected %0h", source[11:0], reserve_accrued, quote.accrued));
          status_count[status]++;
          reservations++;
          used[reserve_index] = 1'b1;
          if (status == PRICED) begin
            priced_reservations++;
            quote_priced[reserve_index] <= 1'b1;
            quote_loaded[reserve_index] <= 1'b0;
            expected_context[reserve_index].mult = trace.discount;
            expected_context[reserve_index].steps = source[89:82];
            expected_context[reserve_index].first = {2'd0, trace.coupon} + {2'd0, REDEMPTION};
            expected_context[reserve_index].coef = {8'd0, trace.coupon};
            expected_context[reserve_index].tail_mult = trace.first_discount;
            expected_context[reserve_index].interest = trace.interest;
          end
          else begin
            // completes at once
            used[reserve_index] = 1'b0;
          end
        end
      end

      // Free an entry when its lane result arrives
      for (int l = 0; l < LANES; l++) begin
        if (lane_result_valid[l] && lane_result_request[l]) begin
          check(used[lane_result_id[l]] && quote_priced[lane_result_id[l]] && quote_loaded[lane_result_id[l]],
                $sformatf("lane %0d result for quote entry %0d that was not loaded", l, lane_result_id[l]));
          used[lane_result_id[l]] = 1'b0;
          quote_priced[lane_result_id[l]] <= 1'b0;
          request_results++;
        end
      end

      // Check request loads against the reserved context
      for (int l = 0; l < LANES; l++) begin
        if (lane_load_valid[l] && lane_load_request[l]) begin
          context_t expected;
          expected = expected_context[lane_load_id[l]];
          check(quote_priced[lane_load_id[l]] && !quote_loaded[lane_load_id[l]],
                $sformatf("lane %0d load of quote entry %0d that is not waiting", l, lane_load_id[l]));
          quote_loaded[lane_load_id[l]] <= 1'b1;
          check(lane_load_mult[l] == expected.mult, "context mult");
          check(lane_load_steps[l] == expected.steps, "context steps");
          check(lane_load_first[l] == expected.first, "context first");
          check(lane_load_coef[l] == expected.coef, "context coef");
          check(lane_load_dec[l] == 40'd0 && !lane_load_scaled[l], "context dec and scale");
          check(lane_load_tail_mult[l] == expected.tail_mult, "context tail_mult");
          check(lane_load_interest[l] == expected.interest, "context interest");
          request_loads++;
        end
      end
    end
    quote_used <= used;
    free = lowest_free(used);
    reserve_ready <= !reset && free >= 0 && ($urandom_range(99) >= stall_reserve);
    reserve_index <= (free >= 0) ? 5'(free) : 5'd0;
  end

  // Solver traffic on the shared units
  logic [55:0] solver_recip_sent [$];
  logic [4:0]  solver_recip_ids [$];
  logic [4:0]  solver_accrual_ids [$];
  logic [39:0] solver_accrual_coupons [$];
  int solver_recip_results = 0;
  int solver_accrual_results = 0;

  always @(posedge clk) begin
    logic [36:0] result;
    logic [5:0] lead;
    logic [39:0] coupon_period;
    logic [36:0] fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic error;
    if (reset) begin
      solver_recip_valid <= 1'b0;
      solver_accrual_valid <= 1'b0;
    end
    else begin
      if (solver_recip_valid) begin
        check(solver_recip_ready, "solver reciprocal input not taken");
        check(recip_in_valid && recip_in_value == solver_recip_value && recip_in_id == solver_recip_id,
              "solver reciprocal input not passed through");
        solver_recip_sent.push_back(solver_recip_value);
        solver_recip_ids.push_back(solver_recip_id);
      end
      if (solver_accrual_valid) begin
        check(solver_accrual_ready, "solver accrual input not taken");
        check(!record_ready, "record popped while the solver takes the accrual unit");
        accrual(solver_accrual_coupon, solver_accrual_frequency, solver_accrual_difference, solver_accrual_reciprocal,
                coupon_period, fraction, remaining, interest, error);
        solver_accrual_ids.push_back(solver_accrual_id);
        solver_accrual_coupons.push_back(coupon_period);
      end
      if (recip_out_valid && recip_out_id[4]) begin
        check(solver_recip_sent.size() > 0, "unexpected solver reciprocal");
        if (solver_recip_sent.size() > 0) begin
          recip(solver_recip_sent.pop_front(), result, lead);
          check(recip_out_recip == result && recip_out_lead == lead && recip_out_id == solver_recip_ids.pop_front(),
                "solver reciprocal result");
          solver_recip_results++;
        end
      end
      if (accrual_out_valid && accrual_out_id[4]) begin
        check(solver_accrual_ids.size() > 0, "unexpected solver accrual");
        if (solver_accrual_ids.size() > 0) begin
          check(accrual_out_id == solver_accrual_ids.pop_front() && accrual_out_coupon == solver_accrual_coupons.pop_front(),
                "solver accrual result");
          solver_accrual_results++;
        end
      end
      solver_recip_valid <= ($urandom_range(999) < solver_traffic);
      solver_recip_value <= {24'($urandom_range(255)), $urandom} + 56'd1;
      solver_recip_id <= {1'b1, 4'($urandom_range(15))};
      solver_accrual_valid <= ($urandom_range(999) < solver_traffic / 4);
      solver_accrual_coupon <= 24'($urandom);
      solver_accrual_frequency <= 2'($urandom);
      solver_accrual_difference <= 9'($urandom_range(300));
      solver_accrual_reciprocal <= 28'($urandom_range(1 << 26));
      solver_accrual_id <= {1'b1, 4'($urandom_range(15))};
    end
  end

  // Solver slots: mirror the held slots and check loads against them
  logic [1:0][3:0] tb_held;
  logic [1:0][3:0] tb_running;
  bit offer_now = 1'b0;
  int pass_loads = 0;
  int pass_results = 0;
  int pass_results_wanted = 0;

  always @(posedge clk) begin
    logic [1:0][3:0] held;
    logic [1:0][3:0] running;
    int count;
    held = tb_held;
    running = tb_running;
    if (reset || !solver_hold) begin
      held = '0;
      running = '0;
      if (!reset && !solver_hold) begin
        check(!solver_slots_held, "slots held without solver_hold");
        check(pass_taken == 4'd0, "pass taken without solver_hold");
      end
    end
    else begin
      check(solver_slots_held == (held[0] != 0 && held[1] != 0 && $countones(held[0]) == 2 && $countones(held[1]) == 2 && running == 0),
            "solver_slots_held");
      for (int l = 0; l < 2; l++) begin
        if (lane_load_ready[l]) begin
          count = $countones(held[l]);
          if (!held[l][lane_load_slot[l]] && count < 2) begin
            held[l][lane_load_slot[l]] = 1'b1;
          end
          if (held[l][lane_load_slot[l]]) begin
            check(!(lane_load_valid[l] && lane_load_request[l]), $sformatf("request loaded into held slot %0d of lane %0d", lane_load_slot[l], l));
            running[l][lane_load_slot[l]] = lane_load_valid[l];
          end
        end
        if (lane_load_valid[l] && !lane_load_request[l]) begin
          int k;
          k = int'(lane_load_id[l]);
          check(k / 2 == l, $sformatf("pass %0d loaded into lane %0d", k, l));
          check(held[l][lane_load_slot[l]], $sformatf("pass %0d loaded into slot %0d of lane %0d, which is not held", k, lane_load_slot[l], l));
          check(pass_taken[k] && pass_valid[k], $sformatf("pass %0d loaded without pass_taken", k));
          check(lane_load_mult[l] == pass_mult[k] && lane_load_steps[l] == pass_steps[k] && lane_load_first[l] == pass_first[k]
                && lane_load_coef[l] == pass_coef[k] && lane_load_dec[l] == pass_dec[k] && lane_load_scaled[l] == pass_scaled[k]
                && lane_load_tail_mult[l] == 32'd0 && lane_load_interest[l] == 40'd0, $sformatf("pass %0d fields", k));
          pass_loads++;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (pass_taken[k]) begin
          check(pass_valid[k], "pass_taken without pass_valid");
          check(lane_load_valid[k / 2] && !lane_load_request[k / 2] && int'(lane_load_id[k / 2]) == k, $sformatf("pass %0d taken but not loaded", k));
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_result_valid[l] && !lane_result_request[l]) begin
        pass_results++;
      end
    end
    tb_held <= held;
    tb_running <= running;
  end

  // Offer passes: called with solver_hold high
  task automatic offer_passes();
    for (int k = 0; k < 4; k++) begin
      pass_mult[k] = $urandom;
      pass_steps[k] = 8'($urandom_range(12));
      pass_first[k] = {10'($urandom_range(1023)), $urandom};
      pass_coef[k] = {16'($urandom_range(255)), $urandom};
      pass_dec[k] = 40'($urandom_range(1 << 20));
      pass_scaled[k] = k >= 2;
    end
    offer_now = 1'b1;
  endtask

  always @(posedge clk) begin
    if (reset) begin
      pass_valid <= 4'h0;
    end
    else if (offer_now) begin
      pass_valid <= 4'hF;
      offer_now = 1'b0;
    end
    else begin
      pass_valid <= pass_valid & ~pass_taken;
    end
  end

  // Record makers
  function automatic logic [127:0] make_record(
    input logic [11:0] tag,
    input logic kind,
    input logic signed [35:0] rate,
    input logic [6:0] benchmark,
    input logic [23:0] coupon,
    input logic [1:0] frequency,
    input logic [7:0] periods,
    input logic [8:0] difference,
    input logic [27:0] reciprocal,
    input logic error
  );
    return {error, reciprocal, difference, periods, frequency, coupon, benchmark, rate, kind, tag};
  endfunction

  function automatic logic signed [35:0] random_yield();
    // from about 0.1% to 8%
    return 36'sd4294967 + 36'($urandom_range(32'hFFFF_FFFF) % 32'd3000000000) * 36'sd11;
  endfunction

  int next_tag = 0;

  function automatic logic [127:0] normal_record(input logic [7:0] periods, input bit allow_spread);
    logic [8:0] length;
    logic kind;
    logic [6:0] benchmark;
    logic signed [35:0] rate;
    length = 9'($urandom_range(366, 17));
    kind = allow_spread && $urandom_range(1);
    benchmark = 7'($urandom_range(127));
    if (kind) begin
      // spread from about -0.4% to 1.2%
      rate = 36'($urandom_range(1 << 26)) - 36'sd16777216;
    end
    else begin
      rate = random_yield();
    end
    next_tag++;
    return make_record(12'(next_tag), kind, rate, benchmark, 24'($urandom_range(12 << 16)), 2'($urandom_range(3)),
                       periods, 9'($urandom_range(int'(length) - 1)), period_reciprocal(length), 1'b0);
  endfunction

  function automatic logic [127:0] edge_record();
    logic [127:0] value;
    value = normal_record(8'($urandom_range(30, 1)), 1'b1);
    case ($urandom_range(11))
      0: value[127] = 1'b1;
      1: value[48:13] = 36'sd0 - 36'($urandom_range(1 << 30));
      2: value[48:13] = 36'd0;
      3: begin
        value[12] = 1'b1;
        value[48:13] = 36'h7_FFFF_FFF0;
      end
      4: begin
        value[12] = 1'b1;
        value[48:13] = 36'h8_0000_0010;
      end
      5: value[48:13] = 36'($urandom_range(200, 1));
      6: begin
        value[126:99] = 28'hFFF_FFFF;
        value[98:90] = 9'd511;
      end
      7: begin
        value[48:13] = 36'h7_FFFF_FFFF;
        value[79:56] = 24'hFF_FFFF;
        value[81:80] = 2'd0;
      end
      8: value[89:82] = 8'($urandom_range(255, 100));
      // ties: y * G at half of 2^34, and w * x at half of 2^32 (x = y, a = 2^31)
      9: begin
        value[12] = 1'b0;
        value[48:13] = $urandom_range(1) ? 36'h2_0000_0000 : 36'h6_0000_0000;
        value[81:80] = 2'd3;
      end
      10: begin
        value[12] = 1'b0;
        value[48:13] = random_yield() | 36'd1;
        value[81:80] = 2'd2;
        value[98:90] = 9'd16;
        value[126:99] = 28'h800_0000;
      end
      default: begin
        value[98:90] = 9'd0;
        value[81:80] = 2'd3;
      end
    endcase
    return value;
  endfunction

  // Wait until every popped record is reserved and every lane is idle
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((store_queue.size() > 0 || popped.size() > 0 || request_results < priced_reservations) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "drain timed out");
  endtask

  // Throughput window
  int window_loads;
  longint window_start;
  longint window_cycles;
  int lost_steps;
  bit measuring = 0;

  always @(posedge clk) begin
    if (measuring) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_load_ready[l] && !lane_load_valid[l]) begin
          lost_steps++;
        end
        if (lane_load_valid[l]) begin
          window_loads++;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(64'd970 * 64'd400000);
    $display("  FAIL: watchdog");
    $display("dispatch: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    int start_reservations;
    int start_passes;
    solver_hold = 1'b0;
    for (int k = 0; k < 4; k++) begin
      pass_mult[k] = '0;
      pass_steps[k] = '0;
      pass_first[k] = '0;
      pass_coef[k] = '0;
      pass_dec[k] = '0;
      pass_scaled[k] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      bench_yield[i] = random_yield();
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // Mixed records with stalls on every shared resource
    $display("mixed: 600 records, stalls on the benchmark table, the quote output and the shared units");
    stall_bench = 30;
    stall_reserve = 20;
    solver_traffic = 60;
    for (int i = 0; i < 600; i++) begin
      store_queue.push_back(($urandom_range(3) == 0) ? edge_record() : normal_record(8'($urandom_range(30, 1)), 1'b1));
    end
    drain(200000);
    $display("  %0d reservations (priced %0d, yield range %0d, terms error %0d), %0d loads, %0d solver reciprocals, %0d solver accruals",
             reservations, status_count[0], status_count[2], status_count[3], request_loads, solver_recip_results, solver_accrual_results);
    check(reservations == 600, "mixed: every record reserved");
    check(request_loads == priced_reservations, "mixed: every priced record loaded");

    // Latency of one request through an idle dispatcher
    stall_bench = 0;
    stall_reserve = 0;
    solver_traffic = 0;
    for (int kind = 0; kind < 2; kind++) begin
      longint popped_at;
      longint reserved_at;
      longint loaded_at;
      string name;
      @(negedge clk);
      store_queue.push_back(normal_record(8'd4, 1'b0));
      if (kind == 1) begin
        // a spread of 1%
        store_queue[0][12] = 1'b1;
        store_queue[0][48:13] = 36'd42949673;
      end
      while (!(record_valid && record_ready)) begin
        @(posedge clk);
      end
      popped_at = cycle;
      while (!reserve_valid) begin
        @(posedge clk);
      end
      reserved_at = cycle;
      while (lane_load_valid == '0) begin
        @(posedge clk);
      end
      loaded_at = cycle;
      name = kind ? "spread" : "yield";
      $display("latency: %s request reserved %0d cycles after its pop, loaded into an idle lane %0d cycles after it",
               name, reserved_at - popped_at, loaded_at - popped_at);
      check(loaded_at - popped_at == 23, "latency: 23 cycles from pop to load");
      drain(10000);
    end

    // Throughput at full load
    $display("throughput: 700 twenty-coupon yield records, no stalls");
    @(posedge clk);
    start_reservations = reservations;
    for (int i = 0; i < 700; i++) begin
      store_queue.push_back(normal_record(8'd20, 1'b0));
    end
    while (reservations < start_reservations + 100) begin
      @(posedge clk);
    end
    window_loads = 0;
    lost_steps = 0;
    window_start = cycle;
    measuring = 1;
    while (reservations < start_reservations + 600) begin
      @(posedge clk);
    end
    measuring = 0;
    window_cycles = cycle - window_start;
    $display("  %0d loads in %0d cycles: %.2f cycles per request, %0d free slot-steps lost",
             window_loads, window_cycles, real'(window_cycles) / real'(window_loads), lost_steps);
    check(lost_steps == 0, "throughput: no free slot-step lost");
    check(real'(window_cycles) / real'(window_loads) <= 11.6, "throughput: 11.5 cycles per request");
    drain(100000);

    // Hold protocol in mid-traffic
    $display("hold: solver_hold raised in mid-traffic, two rounds of passes, then dropped");
    stall_bench = 10;
    solver_traffic = 20;
    for (int i = 0; i < 300; i++) begin
      store_queue.push_back(normal_record(8'($urandom_range(24, 16)), 1'b1));
    end
    repeat (400) @(posedge clk);
    @(negedge clk);
    solver_hold = 1'b1;
    start_passes = pass_results;
    begin
      longint raised;
      raised = cycle;
      while (!solver_slots_held) begin
        @(posedge clk);
      end
      $display("  four slots held %0d cycles after solver_hold rose", cycle - raised);
    end
    for (int round = 0; round < 2; round++) begin
      @(negedge clk);
      offer_passes();
      while (pass_valid != 4'h0 || pass_results < start_passes + 4 * (round + 1)) begin
        @(posedge clk);
      end
      $display("  round %0d: four passes loaded and returned", round);
      while (!solver_slots_held) begin
        @(posedge clk);
      end
    end
    check(pass_loads == 8, $sformatf("hold: %0d pass loads, expected 8", pass_loads));
    repeat (50) @(posedge clk);
    @(negedge clk);
    solver_hold = 1'b0;
    drain(100000);
    $display("  %0d reservations, %0d loads in all", reservations, request_loads);

    // Reset in mid-traffic
    $display("reset: main reset with the pipeline and prepared contexts full");
    for (int i = 0; i < 40; i++) begin
      store_queue.push_back(normal_record(8'd20, 1'b1));
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    reset = 1'b1;
    store_queue.delete();
    popped.delete();
    spread_reads.delete();
    solver_recip_sent.delete();
    solver_recip_ids.delete();
    solver_accrual_ids.delete();
    solver_accrual_coupons.delete();
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    reservations = 0;
    priced_reservations = 0;
    request_loads = 0;
    request_results = 0;
    for (int i = 0; i < 60; i++) begin
      store_queue.push_back(($urandom_range(3) == 0) ? edge_record() : normal_record(8'($urandom_range(20, 1)), 1'b1));
    end
    drain(50000);
    check(reservations == 60, $sformatf("reset: %0d reservations after reset, expected 60", reservations));
    check(request_loads == priced_reservations, "reset: every priced record loaded");

    $display("rates: %0d reciprocal inputs checked", rate_checks);
    $display("dispatch: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
