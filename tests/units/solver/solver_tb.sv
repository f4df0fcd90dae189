// Tick solver unit testbench

`timescale 1ps/1ps

module solver_tb;

  import pricing_model::*;

  localparam int LANES = 2;
  localparam int ACCRUAL_DELAY = 5;
  localparam int RECIP_DELAY = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;

  always #485 clk = ~clk;

  // device ports
  logic                   tick_valid;
  logic [95:0]            tick_data;
  logic                   bench_request;
  logic                   bench_write;
  logic [6:0]             bench_address;
  logic [63:0]            bench_wdata;
  logic                   bench_grant;
  logic                   bench_rvalid;
  logic [63:0]            bench_rdata;
  logic                   terms_request;
  logic [9:0]             terms_address;
  logic                   terms_grant;
  logic                   terms_rvalid;
  logic [127:0]           terms_rdata;
  logic                   solver_accrual_valid;
  logic [23:0]            solver_accrual_coupon;
  logic [1:0]             solver_accrual_frequency;
  logic [8:0]             solver_accrual_difference;
  logic [27:0]            solver_accrual_reciprocal;
  logic [4:0]             solver_accrual_id;
  logic                   solver_accrual_ready;
  logic                   accrual_out_valid;
  logic [39:0]            accrual_out_coupon;
  logic [32:0]            accrual_out_remaining;
  logic [39:0]            accrual_out_interest;
  logic                   accrual_out_error;
  logic [4:0]             accrual_out_id;
  logic                   solver_recip_valid;
  logic [55:0]            solver_recip_value;
  logic [4:0]             solver_recip_id;
  logic                   solver_recip_ready;
  logic                   recip_out_valid;
  logic [36:0]            recip_out_recip;
  logic [5:0]             recip_out_lead;
  logic [4:0]             recip_out_id;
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
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0]       lane_result_request;
  logic [LANES-1:0][4:0]  lane_result_id;
  logic [LANES-1:0][40:0] lane_result_value;
  logic [LANES-1:0]       lane_result_overflow;
  logic                   bench_write_event;
  logic [6:0]             bench_write_index;
  logic                   count_tick_received;
  logic                   count_tick_solved;
  logic                   count_tick_dropped;
  logic                   count_tick_cancelled;
  logic                   count_tick_failed;

  tick_solver #(
    .LANES (LANES)
  ) dut (
    .clk                       (clk),
    .reset                     (reset),
    .port_reset                (port_reset),
    .scan_en                   (1'b0),
    .tick_valid                (tick_valid),
    .tick_data                 (tick_data),
    .bench_request             (bench_request),
    .bench_write               (bench_write),
    .bench_address             (bench_address),
    .bench_wdata               (bench_wdata),
    .bench_grant               (bench_grant),
    .bench_rvalid              (bench_rvalid),
    .bench_rdata               (bench_rdata),
    .terms_request             (terms_request),
    .terms_address             (terms_address),
    .terms_grant               (terms_grant),
    .terms_rvalid              (terms_rvalid),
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

  // multiplier check, run first
  logic multiplier_done;
  int   multiplier_errors;

  multiplier_check u_multiplier_check (
    .clk    (clk),
    .done   (multiplier_done),
    .errors (multiplier_errors)
  );

  // test state
  int unsigned cycle = 0;
  int          errors = 0;
  int          busy_percent = 0;
  logic        quiet = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // tables
  logic [63:0]  bench_table [128];
  logic [127:0] terms_table [1024];
  logic         control_write;
  logic [6:0]   control_index;
  logic [63:0]  control_value;
  logic         bench_other;
  logic         terms_other;
  logic [1:0]   bench_read_stage;
  logic [1:0]   terms_read_stage;
  logic [63:0]  bench_read_word [2];
  logic [127:0] terms_read_word [2];

  assign bench_write_event = control_write;
  assign bench_write_index = control_index;
  assign bench_grant = bench_request & ~control_write & ~bench_other;
  assign terms_grant = terms_request & ~terms_other;
  assign bench_rvalid = bench_read_stage[1];
  assign terms_rvalid = terms_read_stage[1];

  always @(posedge clk) begin
    bench_read_stage <= reset ? 2'b00 : {bench_read_stage[0], bench_grant & ~bench_write};
    terms_read_stage <= reset ? 2'b00 : {terms_read_stage[0], terms_grant};
    bench_read_word[1] <= bench_read_word[0];
    terms_read_word[1] <= terms_read_word[0];
    if (bench_grant && !bench_write) begin
      bench_read_word[0] <= bench_table[bench_address];
    end
    if (terms_grant) begin
      terms_read_word[0] <= terms_table[terms_address];
    end
    if (bench_grant && bench_write) begin
      bench_table[bench_address] <= bench_wdata;
    end
    if (control_write) begin
      bench_table[control_index] <= control_value;
    end
  end

  assign bench_rdata = bench_read_word[1];
  assign terms_rdata = terms_read_word[1];

  // accrual unit
  logic [ACCRUAL_DELAY-1:0]  accrual_stage_valid;
  logic [ACCRUAL_DELAY-1:0][4:0] accrual_stage_id;
  logic [ACCRUAL_DELAY-1:0][152:0] accrual_stage_value;

  always @(posedge clk) begin
    logic [39:0] coupon_period;
    logic [36:0] fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic        error;
    logic        take_solver;
    take_solver = solver_accrual_valid & solver_accrual_ready;
    accrual(solver_accrual_coupon, solver_accrual_frequency, solver_accrual_difference, solver_accrual_reciprocal,
            coupon_period, fraction, remaining, interest, error);
    accrual_stage_valid <= reset ? '0 : {accrual_stage_valid[ACCRUAL_DELAY-2:0], take_solver | chance(busy_percent)};
    accrual_stage_id <= {accrual_stage_id[ACCRUAL_DELAY-2:0], take_solver ? solver_accrual_id : 5'($urandom % 16)};
    accrual_stage_value <= {accrual_stage_value[ACCRUAL_DELAY-2:0],
                            take_solver ? {coupon_period, remaining, interest, error} : 153'($urandom)};
  end

  assign accrual_out_valid = accrual_stage_valid[ACCRUAL_DELAY-1];
  assign accrual_out_id = accrual_stage_id[ACCRUAL_DELAY-1];
  assign {accrual_out_coupon, accrual_out_remaining, accrual_out_interest, accrual_out_error} = accrual_stage_value[ACCRUAL_DELAY-1];

  // reciprocal unit
  logic [RECIP_DELAY-1:0]       recip_stage_valid;
  logic [RECIP_DELAY-1:0][4:0]  recip_stage_id;
  logic [RECIP_DELAY-1:0][42:0] recip_stage_value;

  always @(posedge clk) begin
    logic [36:0] result;
    logic [5:0]  lead;
    logic        take_solver;
    take_solver = solver_recip_valid & solver_recip_ready;
    if (take_solver) begin
      if (solver_recip_value == 56'd0) begin
        fail("reciprocal of zero requested");
      end
      recip(solver_recip_value, result, lead);
    end
    recip_stage_valid <= reset ? '0 : {recip_stage_valid[RECIP_DELAY-2:0], take_solver | chance(busy_percent)};
    recip_stage_id <= {recip_stage_id[RECIP_DELAY-2:0], take_solver ? solver_recip_id : 5'($urandom % 16)};
    recip_stage_value <= {recip_stage_value[RECIP_DELAY-2:0], take_solver ? {result, lead} : 43'($urandom)};
  end

  assign recip_out_valid = recip_stage_valid[RECIP_DELAY-1];
  assign recip_out_id = recip_stage_id[RECIP_DELAY-1];
  assign {recip_out_recip, recip_out_lead} = recip_stage_value[RECIP_DELAY-1];

  // lanes and held slots
  typedef struct {
    int unsigned due;
    logic [4:0]  id;
    logic [39:0] value;
    logic        overflow;
  } lane_result_t;

  lane_result_t lane_queue [LANES][$];
  int unsigned  hold_wait = 0;
  int unsigned  take_wait [4];
  logic [3:0]   pass_offered;
  logic [31:0]  offered_mult [4];
  logic [41:0]  offered_first [4];

  always @(posedge clk) begin
    if (reset || !solver_hold) begin
      solver_slots_held <= 1'b0;
      hold_wait <= quiet ? 0 : $urandom % 200;
    end
    else if (hold_wait != 0) begin
      hold_wait <= hold_wait - 1;
    end
    else begin
      solver_slots_held <= 1'b1;
    end
  end

  always @(posedge clk) begin
    pass_taken <= '0;
    for (int pass = 0; pass < 4; pass++) begin
      if (!pass_valid[pass] || reset) begin
        pass_offered[pass] <= 1'b0;
      end
      if (pass_valid[pass] && !pass_taken[pass] && !reset) begin
        if (!solver_slots_held) begin
          fail($sformatf("pass %0d offered before the slots are held", pass));
        end
        if (pass_steps[pass] == 8'd0) begin
          fail($sformatf("pass %0d offered with no steps", pass));
        end
        if (pass_offered[pass] && (offered_mult[pass] != pass_mult[pass] || offered_first[pass] != pass_first[pass])) begin
          fail($sformatf("pass %0d context changed while offered", pass));
        end
        pass_offered[pass] <= 1'b1;
        offered_mult[pass] <= pass_mult[pass];
        offered_first[pass] <= pass_first[pass];
        if (take_wait[pass] == 0) begin
          lane_result_t entry;
          pass_taken[pass] <= 1'b1;
          pass_offered[pass] <= 1'b0;
          lane_pass(pass_mult[pass], pass_steps[pass], pass_first[pass], pass_coef[pass], pass_dec[pass],
                    pass_scaled[pass], entry.value, entry.overflow);
          entry.due = cycle + 4 * pass_steps[pass] + 4;
          entry.id = 5'(pass);
          lane_queue[pass / 2].push_back(entry);
          take_wait[pass] <= quiet ? 0 : $urandom % 4;
        end
        else begin
          take_wait[pass] <= take_wait[pass] - 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        lane_queue[lane].delete();
      end
      lane_result_valid[lane] <= 1'b0;
      lane_result_request[lane] <= 1'b0;
      lane_result_id[lane] <= 5'($urandom);
      lane_result_value[lane] <= 41'($urandom);
      lane_result_overflow[lane] <= 1'($urandom);
      if (lane_queue[lane].size() != 0 && lane_queue[lane][0].due <= cycle) begin
        lane_result_valid[lane] <= 1'b1;
        lane_result_id[lane] <= lane_queue[lane][0].id;
        lane_result_value[lane] <= {1'b0, lane_queue[lane][0].value};
        lane_result_overflow[lane] <= lane_queue[lane][0].overflow;
        void'(lane_queue[lane].pop_front());
      end
      else if (chance(busy_percent)) begin
        lane_result_valid[lane] <= 1'b1;
        lane_result_request[lane] <= 1'b1;
      end
    end
  end

  // unit ready
  always @(negedge clk) begin
    solver_accrual_ready <= quiet ? 1'b1 : chance(70);
    solver_recip_ready <= quiet ? 1'b1 : chance(70);
    bench_other <= quiet ? 1'b0 : chance(busy_percent);
    terms_other <= quiet ? 1'b0 : chance(busy_percent);
  end

  // Expected ticks. A tick is sent into the port, becomes a queue entry two edges later, and is in
  // flight from the edge that raises the benchmark read.
  typedef struct {
    logic [95:0]  tick;
    int unsigned  sent;
    int           number;
  } tick_entry_t;

  tick_entry_t arriving [$];
  tick_entry_t queued [$];
  tick_entry_t current;
  logic        in_flight = 1'b0;
  solve_step_t [SOLVE_ITERATIONS-1:0] expect_steps;
  logic [63:0] current_entry;
  logic        expect_success;
  logic signed [35:0] expect_rate;
  logic [2:0]  expect_reason;
  int          tick_number = 0;
  int          expected_drops = 0;
  int          expected_cancels = 0;
  int          expected_solved = 0;
  int          expected_failed = 0;
  int          seen_received = 0;
  int          seen_drops = 0;
  int          seen_cancels = 0;
  int          seen_solved = 0;
  int          seen_failed = 0;
  int unsigned last_solve_cycles = 0;
  logic        previous_bench_request = 1'b0;
  int          drop_due [$];
  int          lost_in_reset = 0;

  // Main reset for a number of cycles, ports closing a cycle before the logic and opening a cycle after
  task automatic main_reset(input int cycles);
    @(negedge clk);
    port_reset = 1'b1;
    @(negedge clk);
    reset = 1'b1;
    lost_in_reset += queued.size() + arriving.size() + (in_flight ? 1 : 0);
    $display("  main reset with %0d ticks waiting or in flight", queued.size() + arriving.size() + (in_flight ? 1 : 0));
    queued.delete();
    arriving.delete();
    drop_due.delete();
    in_flight = 1'b0;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    port_reset = 1'b0;
  endtask

  always @(negedge clk) begin
    if (!reset) begin
      // counters
      if (count_tick_received) begin
        seen_received++;
      end
      if (count_tick_cancelled) begin
        seen_cancels++;
      end
      if (count_tick_solved) begin
        seen_solved++;
      end

      // ticks that reached a slot
      while (arriving.size() != 0 && arriving[0].sent + 1 <= cycle) begin
        queued.push_back(arriving.pop_front());
      end

      // failed completion
      if (count_tick_failed) begin
        seen_failed++;
        if (!in_flight || expect_success) begin
          fail("unexpected failed tick");
        end
        else begin
          expected_failed++;
          in_flight = 1'b0;
          if (!quiet) begin
            $display("  tick %0d failed as expected (reason %0d)", current.number, expect_reason);
          end
        end
      end

      // a new benchmark read starts the next tick
      if (bench_request && !bench_write && !previous_bench_request) begin
        if (in_flight) begin
          fail("new tick started while one is in flight");
        end
        if (queued.size() == 0) begin
          fail("tick started with none queued");
        end
        else begin
          current = queued.pop_front();
          in_flight = 1'b1;
        end
      end
      previous_bench_request = bench_request;

      // a tick that finds four waiting is dropped, with the pulse one edge later
      while (arriving.size() != 0 && arriving[arriving.size() - 1].sent == cycle && queued.size() >= 4) begin
        void'(arriving.pop_back());
        drop_due.push_back(cycle + 1);
        expected_drops++;
      end
      if (count_tick_dropped) begin
        seen_drops++;
        if (drop_due.size() == 0 || drop_due[0] != cycle) begin
          fail("unexpected drop");
        end
      end
      while (drop_due.size() != 0 && drop_due[0] <= cycle) begin
        if (!count_tick_dropped) begin
          fail("expected drop missing");
        end
        void'(drop_due.pop_front());
      end
    end
  end

  // table accesses of the tick in flight
  always @(posedge clk) begin
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;
    if (!reset) begin
      if (bench_grant && !bench_write && in_flight) begin
        current_entry = bench_table[bench_address];
      end
      if (terms_rvalid && in_flight) begin
        solve_tick(current.tick, current_entry, terms_rdata, expect_success, expect_rate, expect_reason, setup, steps);
        expect_steps = steps;
      end
      if (bench_grant && bench_write) begin
        if (!in_flight || !expect_success) begin
          fail($sformatf("unexpected write-back to %0d", bench_address));
        end
        else if (bench_address != current.tick[6:0] || bench_wdata != {18'd0, current_entry[45:36], expect_rate}) begin
          fail($sformatf("tick %0d wrote %h to %0d, expected %h to %0d", current.number, bench_wdata, bench_address,
                         {18'd0, current_entry[45:36], expect_rate}, current.tick[6:0]));
          for (int iteration = 0; iteration < SOLVE_ITERATIONS; iteration++) begin
            $display("    iteration %0d: y %h v %h s %h S %h D %h Q %h delta %h", iteration,
                     expect_steps[iteration].start_rate, expect_steps[iteration].discount,
                     expect_steps[iteration].first_discount, expect_steps[iteration].price_sum,
                     expect_steps[iteration].slope_sum, expect_steps[iteration].slope, expect_steps[iteration].delta);
          end
        end
        else begin
          expected_solved++;
          last_solve_cycles = cycle + 1 - current.sent;
          if (!quiet) begin
            $display("  tick %0d solved in %0d cycles: benchmark %0d yield %h", current.number, last_solve_cycles,
                     bench_address, expect_rate);
          end
        end
        in_flight = 1'b0;
      end
    end
  end

  // Cancel by a ring write. The queue entries and the tick in flight are judged as the solver sees
  // them in the cycle of the write.
  task automatic ring_write(input logic [6:0] index, input logic [63:0] value);
    int cancels;
    @(negedge clk);
    #1;
    cancels = 0;
    for (int entry = queued.size() - 1; entry >= 0; entry--) begin
      if (queued[entry].tick[6:0] == index) begin
        cancels++;
        queued.delete(entry);
      end
    end
    if (in_flight && current.tick[6:0] == index) begin
      cancels++;
      in_flight = 1'b0;
    end
    expected_cancels += cancels;
    if (!quiet) begin
      $display("  ring write to benchmark %0d cancels %0d", index, cancels);
    end
    control_write = 1'b1;
    control_index = index;
    control_value = value;
    @(negedge clk);
    #1;
    control_write = 1'b0;
  endtask

  // Send a tick in the next cycle. A fifth waiting tick is dropped.
  task automatic send_tick(input logic [95:0] tick);
    tick_entry_t entry;
    @(negedge clk);
    #2;
    entry.tick = tick;
    entry.sent = cycle + 1;
    entry.number = tick_number++;
    arriving.push_back(entry);
    tick_valid = 1'b1;
    tick_data = tick;
    @(negedge clk);
    #2;
    tick_valid = 1'b0;
    tick_data = 96'($urandom);
  endtask

  // wait until nothing is queued or in flight
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((queued.size() != 0 || arriving.size() != 0 || in_flight || solver_hold) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    if (waited >= limit) begin
      fail("solver did not drain");
    end
  endtask

  // Benchmark bond terms and a tick priced by the model at a chosen yield
  logic [9:0] bench_bond [128];

  function automatic logic [127:0] random_terms(input logic [7:0] periods, input logic [1:0] frequency,
                                                 input logic [23:0] coupon, input logic [6:0] benchmark);
    logic        day_count;
    logic [8:0]  length;
    logic [15:0] previous;
    day_count = 1'($urandom);
    length = day_count ? 9'(360 / frequency_of(frequency)) : 9'(365 / frequency_of(frequency) + $urandom % 3);
    previous = 16'(20000 + $urandom % 20000);
    return make_terms(coupon, frequency, day_count, periods, previous, previous, length, period_reciprocal(length),
                      benchmark);
  endfunction

  function automatic logic [95:0] priced_tick(input logic [6:0] benchmark, input logic [127:0] terms,
                                              input logic signed [35:0] rate, input int elapsed);
    logic [15:0]  settle;
    logic [127:0] quote;
    settle = terms[50:35] + 16'(elapsed);
    quote = quote_for(make_request(12'd0, 1'b0, rate, 10'd0, settle, settle), terms, 64'd0);
    return make_tick(benchmark, quote[45:14], settle, settle);
  endfunction

  task automatic set_benchmark(input logic [6:0] benchmark, input logic [9:0] bond, input logic [127:0] terms,
                               input logic signed [35:0] rate);
    bench_bond[benchmark] = bond;
    terms_table[bond] = terms;
    bench_table[benchmark] = make_bench_entry(rate, bond);
  endtask

  // percent yields in the 2^-32 format
  function automatic logic signed [35:0] percent(input real value);
    return 36'($rtoi(value / 100.0 * 4294967296.0));
  endfunction

  initial begin
    int unsigned seed;
    logic [127:0] terms;
    logic [95:0]  tick;
    int unsigned  solve64;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("solver unit test, seed %0d", seed);

    tick_valid = 1'b0;
    tick_data = '0;
    control_write = 1'b0;
    control_index = '0;
    control_value = '0;
    bench_read_stage = '0;
    terms_read_stage = '0;
    accrual_stage_valid = '0;
    recip_stage_valid = '0;
    pass_offered = '0;
    for (int pass = 0; pass < 4; pass++) begin
      take_wait[pass] = 0;
    end
    for (int index = 0; index < 128; index++) begin
      bench_table[index] = '0;
    end
    for (int index = 0; index < 1024; index++) begin
      terms_table[index] = '0;
    end

    wait (multiplier_done);
    errors += multiplier_errors;
    repeat (6) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    port_reset = 1'b0;
    repeat (4) @(negedge clk);

    // 64 periods, semiannual, nothing in the way
    $display("phase 1: solve time of a 64-period benchmark");
    terms = random_terms(8'd64, 2'd1, 24'(5 << 16), 7'd3);
    set_benchmark(7'd3, 10'd300, terms, percent(4.0));
    send_tick(priced_tick(7'd3, terms, percent(4.6), 40));
    drain(3000);
    solve64 = last_solve_cycles;
    $display("  64-period solve took %0d cycles from the tick port to the write-back", solve64);
    if (solve64 == 0 || solve64 >= 1024) begin
      fail("64-period solve not under 1,024 cycles");
    end

    // edge cases
    $display("phase 2: short benchmarks and failing ticks");
    quiet = 1'b0;
    for (int periods = 1; periods <= 6; periods++) begin
      terms = random_terms(8'(periods), 2'($urandom % 4), 24'($urandom % (8 << 16)), 7'(periods));
      set_benchmark(7'(periods), 10'(100 + periods), terms, percent(3.0));
      send_tick(priced_tick(7'(periods), terms, percent(2.0 + periods * 0.5), $urandom % 20));
      drain(3000);
    end

    // zero coupon, 60 semiannual periods, from 2% to 0.3%
    terms = random_terms(8'd60, 2'd1, 24'd0, 7'd10);
    set_benchmark(7'd10, 10'd200, terms, percent(2.0));
    send_tick(priced_tick(7'd10, terms, percent(0.3), 0));
    drain(3000);

    // a negative true yield, which ends clamped
    terms = make_terms(24'd0, 2'd0, 1'b0, 8'd1, 16'd30000, 16'd30000, 9'd365, period_reciprocal(9'd365), 7'd11);
    set_benchmark(7'd11, 10'd201, terms, percent(0.1));
    send_tick(make_tick(7'd11, 32'd100 << 24 | 32'd838861, 16'd30000, 16'd30000));
    drain(3000);

    // settlement before the coupon, past the period, no periods, too many periods
    terms = random_terms(8'd10, 2'd1, 24'(3 << 16), 7'd12);
    set_benchmark(7'd12, 10'd202, terms, percent(3.0));
    send_tick(make_tick(7'd12, 32'd100 << 24, terms[50:35] - 16'd1, terms[66:51] - 16'd1));
    drain(3000);
    send_tick(make_tick(7'd12, 32'd100 << 24, terms[50:35] + 16'(terms[75:67]), terms[66:51] + 16'(terms[75:67])));
    drain(3000);
    terms[34:27] = 8'd0;
    terms_table[202] = terms;
    send_tick(make_tick(7'd12, 32'd100 << 24, terms[50:35], terms[66:51]));
    drain(3000);
    terms[34:27] = 8'd65;
    terms_table[202] = terms;
    send_tick(make_tick(7'd12, 32'd100 << 24, terms[50:35], terms[66:51]));
    drain(3000);

    // a price far out of range, which saturates or clamps
    terms = random_terms(8'd40, 2'd3, 24'(12 << 16), 7'd13);
    set_benchmark(7'd13, 10'd203, terms, percent(7.9));
    send_tick(make_tick(7'd13, 32'hFFFF_FFFF, terms[50:35], terms[66:51]));
    drain(3000);

    // random traffic with contention, bursts and ring writes
    $display("phase 3: random ticks, contention, bursts and ring writes");
    busy_percent = 20;
    for (int benchmark = 0; benchmark < 8; benchmark++) begin
      terms = random_terms(8'(1 + $urandom % 64), 2'($urandom % 4), 24'($urandom % (10 << 16)), 7'(benchmark));
      set_benchmark(7'(benchmark), 10'(500 + benchmark), terms, percent(1.0 + ($urandom % 600) / 100.0));
    end
    for (int round = 0; round < 40; round++) begin
      logic [6:0] benchmark;
      benchmark = 7'($urandom % 8);
      terms = terms_table[bench_bond[benchmark]];
      tick = priced_tick(benchmark, terms, percent(0.5 + ($urandom % 700) / 100.0), $urandom % int'(terms[75:67]));
      if (round % 10 == 9) begin
        // a burst of six, so that the last is dropped
        for (int burst = 0; burst < 6; burst++) begin
          send_tick(priced_tick(7'(burst), terms_table[bench_bond[burst]], percent(2.0 + burst), 5));
        end
      end
      else begin
        send_tick(tick);
      end
      repeat ($urandom % 400) @(negedge clk);
      if (chance(40)) begin
        logic [6:0] written;
        written = 7'($urandom % 8);
        ring_write(written, make_bench_entry(percent(1.0 + ($urandom % 600) / 100.0),
                                             chance(80) ? bench_bond[written] : bench_bond[$urandom % 8]));
      end
      repeat ($urandom % 600) @(negedge clk);
      if (round % 10 == 9) begin
        drain(20000);
      end
    end
    drain(20000);

    // ring write in the last cycles of a solve
    $display("phase 4: ring writes at the end of a solve");
    busy_percent = 0;
    for (int offset = 0; offset < 12; offset++) begin
      int unsigned start;
      quiet = 1'b1;
      send_tick(priced_tick(7'd3, terms_table[300], percent(4.4), 40));
      drain(3000);
      start = last_solve_cycles;
      send_tick(priced_tick(7'd3, terms_table[300], percent(4.5), 40));
      quiet = 1'b0;
      repeat (start - 8 + offset) @(negedge clk);
      ring_write(7'd3, make_bench_entry(percent(4.0), 10'd300));
      drain(3000);
    end

    // main reset in the middle of solves, then a solve from a clean start
    $display("phase 5: main reset during a solve");
    quiet = 1'b0;
    busy_percent = 10;
    for (int trial = 0; trial < 6; trial++) begin
      send_tick(priced_tick(7'd3, terms_table[300], percent(4.3), 40));
      send_tick(priced_tick(7'd4, terms_table[bench_bond[4]], percent(3.3), 4));
      repeat (20 + $urandom % 900) @(negedge clk);
      main_reset(8 + $urandom % 40);
      send_tick(priced_tick(7'd3, terms_table[300], percent(4.1), 40));
      drain(3000);
    end

    // a monthly bond with a period far too long, for a factor out of range
    quiet = 1'b0;
    busy_percent = 0;
    terms = make_terms(24'(1 << 16), 2'd3, 1'b0, 8'd24, 16'd30000, 16'd30000, 9'd500, period_reciprocal(9'd500), 7'd14);
    set_benchmark(7'd14, 10'd204, terms, 36'd0);
    send_tick(make_tick(7'd14, 32'd99 << 24, 16'd30499, 16'd30499));
    drain(3000);

    // totals
    repeat (20) @(negedge clk);
    $display("received %0d, solved %0d, failed %0d, dropped %0d, cancelled %0d, lost in reset %0d",
             seen_received, seen_solved, seen_failed, seen_drops, seen_cancels, lost_in_reset);
    if (seen_received != tick_number) fail("received count");
    if (seen_solved != expected_solved) fail("solved count");
    if (seen_failed != expected_failed) fail("failed count");
    if (seen_drops != expected_drops) fail("dropped count");
    if (seen_cancels != expected_cancels) fail($sformatf("cancelled count, expected %0d", expected_cancels));
    if (seen_received != seen_solved + seen_failed + seen_drops + seen_cancels + lost_in_reset) fail("ticks unaccounted for");
    $display("FIGURE solve_cycles_64 %0d", solve64);
    if (errors == 0) begin
      $display("PASS solver unit test");
    end
    else begin
      $display("FAIL solver unit test, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(970 * 400000);
    $display("FAIL solver unit test, watchdog");
    $finish;
  end

endmodule
