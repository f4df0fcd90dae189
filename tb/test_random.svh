// Traffic runs: random, back-pressure and tick rate

  int traffic_bonds [$];
  int racing_bonds [$];
  int tick_benchmarks [$];
  int rolled_benchmarks [$];
  int all_benchmarks [$];
  bit traffic_done;
  bit index_used [1024];

  function automatic int unused_index();
    int index;
    do
      index = random_range(0, 1023);
    while (index_used[index]);
    index_used[index] = 1'b1;
    return index;
  endfunction

  // Tick benchmarks 0 to 7 own their bonds, which the ring never rewrites during traffic.
  // Benchmarks 8 to 15 are rewritten by the ring and never ticked.
  task automatic load_traffic_tables(input int bond_count);
    int indices [$];
    logic [127:0] values [$];
    int bench_indices [$];
    logic [63:0] bench_values [$];
    int tick_periods [8];
    int tick_bonds [8];
    tick_periods = '{1, 2, 4, 9, 20, 33, 50, 64};
    foreach (index_used[k])
      index_used[k] = 1'b0;
    traffic_bonds.delete();
    racing_bonds.delete();
    tick_benchmarks.delete();
    rolled_benchmarks.delete();
    all_benchmarks.delete();

    for (int k = 0; k < 8; k++) begin
      int frequency;
      int day_count;
      frequency = random_range(0, 3);
      day_count = random_range(0, 1);
      tick_bonds[k] = unused_index();
      indices.push_back(tick_bonds[k]);
      values.push_back(bond_terms(real'(random_range(0, 900)) / 100.0, frequency, day_count, tick_periods[k],
                                  period_length(frequency, day_count), k));
    end
    index_used[0] = 1'b1;
    index_used[1023] = 1'b1;
    for (int k = 0; k < bond_count; k++) begin
      int index;
      index = k == 0 ? 0 : k == 1 ? 1023 : unused_index();
      indices.push_back(index);
      values.push_back(random_bond(1, 255, random_range(0, 15)));
      traffic_bonds.push_back(index);
      if (k % 2 == 1)
        racing_bonds.push_back(index);
    end
    load_terms(indices, values);

    for (int k = 0; k < 16; k++) begin
      bench_indices.push_back(k);
      if (k < 8)
        bench_values.push_back(bench_entry(real'(random_range(50, 700)) / 100.0, tick_bonds[k]));
      else
        bench_values.push_back(bench_entry(real'(random_range(50, 700)) / 100.0, pick(traffic_bonds)));
      all_benchmarks.push_back(k);
      if (k < 8)
        tick_benchmarks.push_back(k);
      else
        rolled_benchmarks.push_back(k);
    end
    load_bench(bench_indices, bench_values);
    progress($sformatf("loaded %0d bonds and 16 benchmarks", indices.size()));
  endtask

  // ---------------------------------------------------------------------
  // ring traffic
  // ---------------------------------------------------------------------

  task automatic pass_through_frames();
    int id;
    logic [31:0] header;
    logic [127:0] payload;
    int command;
    ring_acquire();
    for (int k = 0; k < 3; k++) begin
      command = random_range(0, 15);
      payload = {random32(), random32(), random32(), random32()};
      header = {random32()};
      header[3:0] = 4'(command);
      header[15:8] = k == 0 ? 8'd0 : 8'(random_range(2, 255));
      ring_put_frame(header, payload, 1 + payload_words(4'(command)), id);
    end
    ring_idle(random_range(1, 3));
    ring_release();
  endtask

  // frames cut short of their payload pass unchanged and do nothing
  task automatic short_frames();
    int id;
    int command;
    int words;
    logic [127:0] payload;
    ring_acquire();
    for (int k = 0; k < 2; k++) begin
      case (random_range(0, 3))
        0: command = 1;
        1: command = 3;
        2: command = 6;
        default: command = 7;
      endcase
      words = random_range(1, payload_words(4'(command)));
      payload = {random32(), random32(), random32(), random32()};
      ring_put_frame(header_word(command, random_range(1, 2), random_range(0, 1023)), payload, words, id);
      ring_idle(random_range(1, 6));
    end
    ring_release();
  endtask

  task automatic reserved_frames();
    int id;
    ring_acquire();
    ring_put_frame(header_word(0, 1, random_range(0, 1023)), '0, 1, id);
    ring_put_frame(header_word(random_range(8, 15), 1, random_range(0, 1023)), '0, 1, id);
    ring_idle(random_range(1, 5));
    ring_release();
  endtask

  // two commands closer than the node can take them
  task automatic ring_pair(input int gap);
    int first;
    int second;
    int fetch;
    ring_acquire();
    ring_put_frame(header_word(5, 1, random_range(0, 8)), '0, 1, first);
    ring_idle(gap);
    ring_put_frame(header_word(4, 1, pick(all_benchmarks)), '0, 1, second);
    ring_idle(4);
    ring_put_frame(header_word(6, 1, 0), '0, 5, fetch);
    ring_idle(1);
    ring_release();
    ring_wait(fetch);
  endtask

  task automatic random_ring_op();
    logic [127:0] value;
    logic [63:0] entry;
    longint count;
    int status;
    case (random_range(0, 12))
      0, 1: write_terms(pick(racing_bonds), random_bond(1, 255, pick(all_benchmarks)));
      2: write_bench(pick(rolled_benchmarks), bench_entry(real'(random_range(30, 700)) / 100.0, pick(traffic_bonds)));
      3: read_counter(random_range(0, 11), count);
      4: read_terms(pick(traffic_bonds), value);
      5: read_bench(pick(all_benchmarks), entry);
      6: read_refused(count);
      7: pass_through_frames();
      8: ring_pair(random_range(0, 4));
      9: ring_fetch(status, value);
      10: short_frames();
      11: reserved_frames();
      default: read_counter(random_range(0, 8), count);
    endcase
  endtask

  task automatic ring_traffic();
    while (!traffic_done) begin
      random_ring_op();
      ring_idle(random_range(0, 20));
    end
  endtask

  task automatic tick_traffic(input int benchmarks [$], input int fail_percent);
    while (!traffic_done) begin
      random_tick(benchmarks, fail_percent);
      wait_cycles(random_range(0, 400));
    end
  endtask

  task automatic request_traffic(input int count, input int error_percent);
    int tag;
    for (int k = 0; k < count; k++) begin
      while (request_queue.size() > 24)
        @(posedge clk);
      random_request(traffic_bonds, error_percent, tag);
    end
  endtask

  // ---------------------------------------------------------------------
  // random mixed traffic
  // ---------------------------------------------------------------------

  task automatic test_random();
    watchdog_ns = 160000.0;
    bring_up(64.0, 6);
    load_traffic_tables(40);
    traffic_done = 1'b0;
    fork
      begin
        for (int phase = 0; phase < 6; phase++) begin
          case (phase % 3)
            0: quote_ready_mode = 1;
            1: quote_ready_mode = 3;
            default: quote_ready_mode = 0;
          endcase
          quote_ready_percent = random_range(20, 90);
          request_gap_min = 0;
          request_gap_max = random_range(0, 12);
          progress($sformatf("phase %0d: quote_ready mode %0d, request gaps up to %0d", phase, quote_ready_mode, request_gap_max));
          request_traffic(220, 4);
        end
        drain(60000);
        traffic_done = 1'b1;
      end
      tick_traffic(tick_benchmarks, 12);
      ring_traffic();
    join
    quote_ready_mode = 0;
    finish_traffic(all_benchmarks);
  endtask

  // ---------------------------------------------------------------------
  // quote back-pressure
  // ---------------------------------------------------------------------

  task automatic test_backpressure();
    longint low_start;
    longint quotes_before;
    int tag;
    watchdog_ns = 400000.0;
    bring_up(64.0, 6);
    load_traffic_tables(24);

    // fill the store while no quote can leave
    quote_ready_mode = 2;
    request_gap_max = 0;
    wait_cycles(2);
    low_start = cycle;
    quotes_before = quotes_seen;
    req_ready_low_cycles = 0;
    for (int k = 0; k < 420; k++)
      random_request(traffic_bonds, 2, tag);
    progress("quote_ready low, 420 requests queued");

    // ticks for every tick benchmark at the highest rate, each read back once solved
    fork
      begin
        for (int k = 0; k < 9; k++) begin
          int one [$];
          one.push_back(tick_benchmarks[k % 8]);
          random_tick(one, 0);
        end
      end
      begin
        logic [63:0] entry;
        wait_cycles(900);
        for (int k = 0; k < 8; k++) begin
          read_bench(tick_benchmarks[k], entry);
          wait_cycles(700);
        end
      end
    join
    while (cycle - low_start < 10000)
      @(posedge clk);
    settle_ticks(10);
    read_all_bench(tick_benchmarks);
    begin
      longint count;
      for (int index = 0; index < 3; index++)
        read_counter(index, count);
    end
    check(req_ready_low_cycles > 0, "req_ready never fell while the store filled");
    check(quotes_seen == quotes_before, "quotes left while quote_ready was low");
    progress($sformatf("%0d cycles of quote_ready low; req_ready was low for %0d of them", cycle - low_start, req_ready_low_cycles));

    // random and long stretches of back-pressure with ticks going on
    traffic_done = 1'b0;
    fork
      begin
        quote_ready_mode = 3;
        request_gap_max = 3;
        request_traffic(500, 2);
        quote_ready_mode = 1;
        quote_ready_percent = 15;
        request_traffic(150, 2);
        drain(60000);
        traffic_done = 1'b1;
      end
      tick_traffic(tick_benchmarks, 0);
    join
    quote_ready_mode = 0;
    finish_traffic(all_benchmarks);
  endtask

  // ---------------------------------------------------------------------
  // one 64-period benchmark ticked at the highest rate during traffic
  // ---------------------------------------------------------------------

  task automatic test_ticks();
    int benchmark;
    int slot;
    int one [$];
    int spread_bonds [$];
    int unseen;
    logic [127:0] terms;
    watchdog_ns = 160000.0;
    bring_up(64.0, 6);
    load_traffic_tables(24);

    // Benchmark 7 has the 64-period bond. The requests use bonds of at most 64 periods that point
    // at it, so that no request holds a lane slot long enough to delay a solve past the next tick
    // and every write stands long enough to be seen.
    benchmark = 7;
    slot = BENCH_BASE + benchmark;
    for (int k = 0; k < 8; k++) begin
      terms = random_bond(1, 64, benchmark);
      write_terms(traffic_bonds[k], terms);
      spread_bonds.push_back(traffic_bonds[k]);
    end
    one.push_back(benchmark);
    traffic_done = 1'b0;
    fork
      begin
        for (int k = 0; k < 32; k++) begin
          random_tick(one, 0);
          if (k % 8 == 0)
            progress($sformatf("tick %0d of 32", k + 1));
        end
        wait_cycles(1100);
        traffic_done = 1'b1;
      end
      begin
        int tag;
        quote_ready_mode = 1;
        quote_ready_percent = 80;
        request_gap_max = 10;
        while (!traffic_done) begin
          while (request_queue.size() > 8)
            @(posedge clk);
          if (random_percent(50)) begin
            int bond;
            bond = pick(spread_bonds);
            send_request(1'b1, percent_rate(real'(random_range(-50, 200)) / 100.0), bond,
                         random_range(0, bond_length(bond) - 1), 0, tag);
          end
          else
            random_request(spread_bonds, 0, tag);
        end
      end
      begin
        logic [63:0] entry;
        wait_cycles(1000);
        while (!traffic_done)
          read_bench(benchmark, entry);
      end
    join

    // every write seen in order by a spread quote or a read
    unseen = 0;
    foreach (version_store[uid])
      if (version_store[uid].slot == slot && version_store[uid].from_tick && !version_store[uid].observed &&
          uid != last_version(slot))
        unseen++;
    check(unseen == 0, $sformatf("%0d of the 32 tick writes to benchmark %0d were never seen by a read or a quote", unseen, benchmark));
    quote_ready_mode = 0;
    finish_traffic(all_benchmarks);
  endtask
