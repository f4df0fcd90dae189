// Error and range edge runs

  typedef struct {
    string name;
    int bond;
    int benchmark;
    logic [127:0] terms;
    logic [63:0] entry;
    logic [127:0] request;
    bit auto_tag;
    int status;
  } request_case_t;

  typedef struct {
    string name;
    int bond;
    int benchmark;
    logic [127:0] terms;
    logic [63:0] entry;
    logic [95:0] tick;
    int reason;
    bit early_clamp;
  } tick_case_t;

  request_case_t request_cases [$];
  tick_case_t tick_cases [$];

  task automatic request_case_at(input string name, input int bond, input int benchmark, input logic [23:0] coupon,
                                 input int frequency, input int day_count, input int periods, input int length,
                                 input longint reciprocal, input int difference, input int other_difference,
                                 input bit kind, input longint rate, input longint bench_rate, input int tag,
                                 input int status);
    request_case_t entry;
    logic [15:0] previous;
    logic [15:0] previous3;
    logic [15:0] settle;
    logic [15:0] settle3;
    previous = 16'(random_range(2000, 40000));
    previous3 = 16'(random_range(2000, 40000));
    entry.name = name;
    entry.bond = bond >= 0 ? bond : unused_index();
    entry.benchmark = benchmark >= 0 ? benchmark : 20 + request_cases.size() % 100;
    entry.terms = make_terms(coupon, 2'(frequency), day_count[0], 8'(periods), previous, previous3, 9'(length),
                             reciprocal != 0 ? 28'(reciprocal) : period_reciprocal(9'(length)), 7'(entry.benchmark));
    entry.entry = make_bench_entry(36'(bench_rate), 10'(entry.bond));
    if (day_count != 0) begin
      settle3 = 16'(int'(previous3) + difference);
      settle = 16'(int'(previous) + other_difference);
    end
    else begin
      settle = 16'(int'(previous) + difference);
      settle3 = 16'(int'(previous3) + other_difference);
    end
    entry.request = make_request(12'(tag >= 0 ? tag : 0), kind, 36'(rate), 10'(entry.bond), settle, settle3);
    entry.request[127:91] = {random32(), 5'(random32())};
    entry.auto_tag = tag < 0;
    entry.status = status;
    request_cases.push_back(entry);
  endtask

  task automatic request_case(input string name, input logic [23:0] coupon, input int frequency, input int day_count,
                              input int periods, input int length, input longint reciprocal, input int difference,
                              input int other_difference, input bit kind, input longint rate, input longint bench_rate,
                              input int tag, input int status);
    request_case_at(name, -1, -1, coupon, frequency, day_count, periods, length, reciprocal, difference, other_difference,
                    kind, rate, bench_rate, tag, status);
  endtask

  task automatic tick_case(input string name, input logic [23:0] coupon, input int frequency, input int day_count,
                           input int periods, input int length, input longint reciprocal, input real seed_percent,
                           input real target_percent, input logic [31:0] price, input int difference, input int reason,
                           input bit early_clamp);
    tick_case_t entry;
    logic [15:0] previous;
    logic [15:0] previous3;
    logic [127:0] quote;
    logic [15:0] settle;
    logic [15:0] settle3;
    previous = 16'(random_range(2000, 40000));
    previous3 = 16'(random_range(2000, 40000));
    entry.name = name;
    entry.bond = unused_index();
    entry.benchmark = 100 + tick_cases.size();
    entry.terms = make_terms(coupon, 2'(frequency), day_count[0], 8'(periods), previous, previous3, 9'(length),
                             reciprocal != 0 ? 28'(reciprocal) : period_reciprocal(9'(length)), 7'(entry.benchmark));
    entry.entry = make_bench_entry(36'(percent_rate(seed_percent)), 10'(entry.bond));
    settle = 16'(int'(previous) + difference);
    settle3 = 16'(int'(previous3) + difference);
    if (target_percent >= 0.0) begin
      // price the target yield with the bond's periods, at a settlement inside the period
      logic [127:0] terms;
      terms = entry.terms;
      if (periods == 0 || periods > 64)
        terms[34:27] = 8'd10;
      quote = quote_for(make_request(12'd0, 1'b0, 36'(percent_rate(target_percent)), 10'(entry.bond),
                                     16'(int'(previous) + 1), 16'(int'(previous3) + 1)), terms, entry.entry);
      if (difference >= 0 && difference < length)
        quote = quote_for(make_request(12'd0, 1'b0, 36'(percent_rate(target_percent)), 10'(entry.bond), settle, settle3),
                          terms, entry.entry);
      price = quote[45:14];
    end
    entry.tick = make_tick(7'(entry.benchmark), price, settle, settle3);
    entry.reason = reason;
    entry.early_clamp = early_clamp;
    tick_cases.push_back(entry);
  endtask

  // ---------------------------------------------------------------------
  // edges found by search in the model
  // ---------------------------------------------------------------------

  function automatic int model_status(input logic [127:0] terms, input longint rate, input int difference);
    logic [127:0] quote;
    quote = quote_for(make_request(12'd0, 1'b0, 36'(rate), 10'd0, 16'(int'(terms[50:35]) + difference),
                                   16'(int'(terms[66:51]) + difference)), terms, 64'd0);
    return int'(quote[13:12]);
  endfunction

  // the lowest rate in [low, high] whose status differs from the status at low
  function automatic longint status_edge(input logic [127:0] terms, input longint low, input longint high, input int difference);
    int start;
    start = model_status(terms, low, difference);
    if (model_status(terms, high, difference) == start)
      return -1;
    while (high - low > 1) begin
      longint middle;
      middle = low + (high - low) / 2;
      if (model_status(terms, middle, difference) == start)
        low = middle;
      else
        high = middle;
    end
    return high;
  endfunction

  task automatic edge_cases(input string name, input real coupon, input int frequency, input int periods, input int length,
                            input int difference, input longint low, input longint high);
    logic [127:0] terms;
    longint boundary;
    terms = make_terms(coupon_code(coupon), 2'(frequency), 1'b0, 8'(periods), 16'd10000, 16'd10000, 9'(length),
                       period_reciprocal(9'(length)), 7'd0);
    boundary = status_edge(terms, low, high, difference);
    check(boundary > 0, $sformatf("bench found no %s edge in the model", name));
    if (boundary <= 0)
      return;
    for (longint rate = boundary - 2; rate <= boundary + 1; rate++)
      request_case($sformatf("%s, yield %0d", name, rate), coupon_code(coupon), frequency, 0, periods, length, 0,
                   difference, 0, 0, rate, 0, -1, -1);
  endtask

  // ---------------------------------------------------------------------
  // the runs
  // ---------------------------------------------------------------------

  task automatic run_request_cases();
    int bonds [$];
    logic [127:0] terms [$];
    int benchmarks [$];
    logic [63:0] entries [$];
    int tags [$];
    foreach (request_cases[k]) begin
      bonds.push_back(request_cases[k].bond);
      terms.push_back(request_cases[k].terms);
      benchmarks.push_back(request_cases[k].benchmark);
      entries.push_back(request_cases[k].entry);
    end
    load_terms(bonds, terms);
    load_bench(benchmarks, entries);
    quote_ready_mode = 0;
    request_gap_max = 0;
    foreach (request_cases[k])
      if (!request_cases[k].auto_tag)
        tag_reserved[request_cases[k].request[11:0]] = 1'b1;
    foreach (request_cases[k]) begin
      logic [127:0] request;
      request = request_cases[k].request;
      if (request_cases[k].auto_tag)
        request[11:0] = 12'(allocate_tag());
      tags.push_back(int'(request[11:0]));
      send_raw_request(request);
      request_cases[k].request = request;
    end
    drain(20000);
    foreach (request_cases[k]) begin
      logic [127:0] expected;
      logic [127:0] seen;
      expected = quote_for(request_cases[k].request, request_cases[k].terms, request_cases[k].entry);
      seen = '0;
      if (quote_log.exists(tags[k]))
        seen = quote_log[tags[k]];
      if (request_cases[k].status >= 0)
        check(int'(expected[13:12]) == request_cases[k].status,
              $sformatf("case \"%s\": the model gives status %0d where the case is about status %0d", request_cases[k].name,
                        expected[13:12], request_cases[k].status));
      progress($sformatf("case \"%s\": status %0d, price %h, accrued %h", request_cases[k].name, seen[13:12], seen[45:14],
                         seen[77:46]));
    end
  endtask

  task automatic run_tick_cases();
    int bonds [$];
    logic [127:0] terms [$];
    int benchmarks [$];
    logic [63:0] entries [$];
    logic [63:0] seen;
    foreach (tick_cases[k]) begin
      bonds.push_back(tick_cases[k].bond);
      terms.push_back(tick_cases[k].terms);
      benchmarks.push_back(tick_cases[k].benchmark);
      entries.push_back(tick_cases[k].entry);
    end
    load_terms(bonds, terms);
    load_bench(benchmarks, entries);

    // spread requests keep the lanes busy while the solver runs
    foreach (tick_cases[k]) begin
      logic success;
      logic signed [35:0] rate;
      logic [2:0] reason;
      solve_setup_t setup;
      solve_step_t [SOLVE_ITERATIONS-1:0] steps;
      bit clamped_early;
      int tag;
      solve_tick(tick_cases[k].tick, tick_cases[k].entry, tick_cases[k].terms, success, rate, reason, setup, steps);
      clamped_early = steps[0].clamped || steps[1].clamped || steps[2].clamped;
      if (tick_cases[k].reason >= 0)
        check(int'(reason) == tick_cases[k].reason, $sformatf("tick case \"%s\": the model gives reason %0d, the case is about %0d",
                                                            tick_cases[k].name, reason, tick_cases[k].reason));
      if (tick_cases[k].early_clamp)
        check(clamped_early, $sformatf("tick case \"%s\": the model clamps no early iterate", tick_cases[k].name));
      for (int r = 0; r < 20; r++)
        random_request(traffic_bonds, 0, tag);
      send_tick(tick_cases[k].tick, 1'b1);
      wait_cycles(1024);
      read_bench(tick_cases[k].benchmark, seen);
      progress($sformatf("tick case \"%s\": model %s (reason %0d%s), benchmark reads %.6f%% 1,024 cycles later", tick_cases[k].name,
                         success ? "converges" : "fails", reason, clamped_early ? ", clamped early" : "",
                         rate_percent(36'(seen[35:0]))));
    end
    drain(20000);
    settle_ticks(10);
    foreach (tick_cases[k])
      read_bench(tick_cases[k].benchmark, seen);
  endtask

  task automatic test_edges();
    watchdog_ns = 200000.0;
    bring_up(64.0, 6);
    load_traffic_tables(12);

    `include "request_cases.svh"

    // status edges, two rates either side
    edge_cases("price reaching 256", 10.0, 0, 30, 365, 0, percent_rate(1.0), percent_rate(4.0));
    edge_cases("price reaching 256, monthly", 30.0, 3, 100, 30, 15, percent_rate(1.0), percent_rate(20.0));
    edge_cases("clean price crossing zero", 10.0, 0, 20, 365, 219, percent_rate(50.0), (64'sd1 <<< 35) - 1);
    edge_cases("discount factor leaving one", 5.0, 0, 20, 365, 0, 1, 1 << 20);
    edge_cases("first-period factor leaving one", 5.0, 0, 20, 365, 364, 1, 1 << 24);
    edge_cases("discount factor leaving one, monthly", 5.0, 3, 20, 30, 0, 1, 1 << 20);
    run_request_cases();
    progress($sformatf("%0d request cases done", request_cases.size()));

    `include "tick_cases.svh"
    run_tick_cases();
    progress($sformatf("%0d tick cases done", tick_cases.size()));
    finish_traffic(all_benchmarks);
  endtask
