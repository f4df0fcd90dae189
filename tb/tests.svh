// Test sequences

  // ---------------------------------------------------------------------
  // bonds and benchmarks
  // ---------------------------------------------------------------------

  function automatic int period_length(input int frequency, input int day_count);
    if (day_count != 0) begin
      case (frequency)
        0: return 360;
        1: return 180;
        2: return 90;
        default: return 30;
      endcase
    end
    case (frequency)
      0: return random_range(365, 366);
      1: return random_range(181, 184);
      2: return random_range(89, 92);
      default: return random_range(28, 31);
    endcase
  endfunction

  function automatic logic [127:0] bond_terms(input real coupon, input int frequency, input int day_count,
                                              input int periods, input int length, input int benchmark);
    return make_terms(coupon_code(coupon), 2'(frequency), day_count[0], 8'(periods), 16'(random_range(2000, 40000)),
                      16'(random_range(2000, 40000)), 9'(length), period_reciprocal(9'(length)), 7'(benchmark));
  endfunction

  function automatic logic [127:0] random_bond(input int min_periods, input int max_periods, input int benchmark);
    int frequency;
    int day_count;
    int periods;
    int length;
    real coupon;
    frequency = random_range(0, 3);
    day_count = random_range(0, 1);
    periods = random_range(min_periods, max_periods);
    if (random_percent(20))
      periods = random_percent(50) ? min_periods : max_periods;
    length = period_length(frequency, day_count);
    if (random_percent(5))
      length = random_range(17, 511);
    coupon = real'(random_range(0, 1200)) / 100.0;
    if (random_percent(8))
      coupon = 0.0;
    return bond_terms(coupon, frequency, day_count, periods, length, benchmark);
  endfunction

  function automatic logic [63:0] bench_entry(input real percent, input int bond);
    return make_bench_entry(36'(percent_rate(percent)), 10'(bond));
  endfunction

  function automatic int pick(input int items [$]);
    return items[random_range(0, items.size() - 1)];
  endfunction

  function automatic int bond_length(input int bond);
    logic [127:0] terms;
    terms = current_value(bond);
    return int'(terms[75:67]);
  endfunction

  // a request with a settlement inside the stored period, or now and then outside it
  task automatic random_request(input int bonds [$], input int error_percent, output int tag);
    int bond;
    int length;
    bit kind;
    longint rate;
    int difference;
    bond = pick(bonds);
    length = bond_length(bond);
    kind = random_percent(45);
    if (kind)
      rate = percent_rate(real'(random_range(-150, 400)) / 100.0) + longint'(random32() % 4096);
    else
      rate = percent_rate(real'(random_range(5, 1500)) / 100.0) + longint'(random32() % 4096);
    difference = random_range(0, length - 1);
    if (random_percent(error_percent))
      difference = random_percent(50) ? -random_range(1, 60) : length + random_range(0, 60);
    send_request(kind, rate, bond, difference, random_range(-700, 700), tag);
  endtask

  // a tick toward a yield near the benchmark's own
  task automatic random_tick(input int benchmarks [$], input int fail_percent);
    int benchmark;
    logic [127:0] entry;
    logic [127:0] terms;
    longint target;
    logic [95:0] tick;
    benchmark = pick(benchmarks);
    entry = current_value(BENCH_BASE + benchmark);
    terms = current_value(int'(entry[45:36]));
    target = longint'($signed(entry[35:0])) + percent_rate(real'(random_range(-25, 25)) / 100.0);
    if (target < percent_rate(0.2))
      target = percent_rate(0.2 + real'(random_range(0, 50)) / 100.0);
    tick = tick_toward(benchmark, target, random_range(0, int'(terms[75:67]) - 1));
    if (random_percent(fail_percent)) begin
      case (random_range(0, 2))
        0: tick[38:7] = 32'hFA00_0000;
        1: tick[38:7] = 32'h0100_0000;
        default: begin
          tick[54:39] = 16'(int'(terms[50:35]) - 1);
          tick[70:55] = 16'(int'(terms[66:51]) - 1);
        end
      endcase
    end
    send_tick(tick, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // common steps
  // ---------------------------------------------------------------------

  // release both resets, which are asserted from time zero
  task automatic bring_up(input real main_periods, input int ring_periods);
    fork
      begin
        #(main_periods * period_ns);
        main_reset_rise_now();
      end
      begin
        repeat (ring_periods) @(posedge ring_clk);
        #(ring_period_ns * 0.3);
        while ($realtime < real'(ring_periods) * ring_period_ns)
          #(ring_period_ns);
        ring_reset_rise_now();
      end
    join
    wait_main_open(40);
    check(!main_closed, "request port open after the first main reset");
    repeat (8) @(posedge ring_clk);
    check(ring_armed, "ring port open after the first ring reset");
    progress($sformatf("out of reset; request port opened %0d edges after rst_n rose", main_open_edge));
  endtask

  // wait until every received tick is solved, cancelled, dropped or failed
  task automatic settle_ticks(input int limit_polls);
    longint received;
    longint solved;
    longint dropped;
    longint cancelled;
    longint failed;
    int polls;
    polls = 0;
    do begin
      read_counter(3, received);
      read_counter(4, solved);
      read_counter(5, dropped);
      read_counter(6, cancelled);
      read_counter(7, failed);
      polls++;
      if (solved + dropped + cancelled + failed != received)
        wait_cycles(400);
    end while (solved + dropped + cancelled + failed != received && polls < limit_polls);
    check(solved + dropped + cancelled + failed == received,
          $sformatf("ticks still open after %0d polls: %0d received, %0d solved, %0d dropped, %0d cancelled, %0d failed",
                    polls, received, solved, dropped, cancelled, failed));
    check(dropped == 0, $sformatf("%0d ticks dropped", dropped));
    ticks_settled($realtime);
  endtask

  // every counter against the bench's count, once nothing is moving
  task automatic check_counters();
    longint value;
    for (int index = 0; index < 9; index++)
      read_counter(index, value);
    read_counter(9, value);
    read_counter(15, value);
    read_counter(1023, value);
    read_refused(value);
  endtask

  task automatic read_all_bench(input int benchmarks [$]);
    logic [63:0] value;
    foreach (benchmarks[k])
      read_bench(benchmarks[k], value);
  endtask

  task automatic finish_traffic(input int benchmarks [$]);
    drain(60000);
    settle_ticks(20);
    check_counters();
    read_all_bench(benchmarks);
    progress("traffic drained, counters and benchmark yields checked");
  endtask

  // ---------------------------------------------------------------------
  // run dispatch
  // ---------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "resets": test_resets();
      "edges": test_edges();
      "ticks": test_ticks();
      "race": test_race();
      default: begin
        fail($sformatf("no test named %s", test_name));
      end
    endcase
  endtask

  `include "test_workload.svh"
  `include "test_random.svh"
  `include "test_ring.svh"
  `include "test_resets.svh"
  `include "test_edges.svh"
