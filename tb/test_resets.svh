// Reset run

  task automatic wait_tick_spacing();
    while (last_tick_cycle >= 0 && cycle - last_tick_cycle < TICK_SPACING + 1)
      @(posedge clk);
  endtask

  // present a tick so that the k-th clk edge after now samples it; k = 1 drives at once
  task automatic tick_at_edge(input int k, input logic [95:0] tick);
    if (k > 1) begin
      repeat (k - 1) @(posedge clk);
      @(negedge clk);
    end
    tick_valid = 1'b1;
    tick_data = tick;
    @(posedge clk);
    @(negedge clk);
    tick_valid = 1'b0;
  endtask

  // the same for a one-word ring frame on ring_clk
  task automatic ring_header_at_edge(input int k, input logic [31:0] header, output int id);
    id = ring_frames_driven;
    ring_frames_driven++;
    if (k > 1) begin
      repeat (k - 1) @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_side_header = 1'b1;
    ring_side_id = id;
    ring_idle(1);
  endtask

  function automatic logic [95:0] settled_tick(input int benchmark);
    logic [127:0] entry;
    logic [127:0] terms;
    entry = current_value(BENCH_BASE + benchmark);
    terms = current_value(int'(entry[45:36]));
    return tick_toward(benchmark, longint'($signed(entry[35:0])) + percent_rate(real'(random_range(-20, 20)) / 100.0),
                       random_range(0, int'(terms[75:67]) - 1));
  endfunction

  // ---------------------------------------------------------------------
  // ports after the main reset
  // ---------------------------------------------------------------------

  // The tick sweep runs from late to early edges until a tick is not taken.
  task automatic main_open_sweep();
    int benchmark;
    int slot;
    int first_taken;
    int request_edge;
    int tag;
    longint rise_cycle;
    longint accepted_edge;
    real tick_time;
    int received_event;
    int result_event;
    longint received;
    logic [95:0] tick;
    logic [127:0] entry;
    logic [63:0] seen;
    logic success;
    logic signed [35:0] rate;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;

    benchmark = tick_benchmarks[3];
    slot = BENCH_BASE + benchmark;
    first_taken = -1;
    request_edge = -1;
    for (int k = 6; k >= 1; k--) begin
      bit taken;
      wait_tick_spacing();
      tick = settled_tick(benchmark);
      entry = current_value(slot);
      solve_tick(tick, entry[63:0], current_value(int'(entry[45:36])), success, rate, reason, setup, steps);
      main_reset(48.0);
      tick_at_edge(k, tick);
      tick_time = $realtime - period_ns / 2.0;
      wait_main_open(20);
      if (request_edge < 0)
        request_edge = main_open_edge;
      check(main_open_edge == request_edge, $sformatf("request port opened %0d edges after rst_n rose, earlier %0d",
                                                      main_open_edge, request_edge));

      // taken or not, the counters and the entry tell
      received_event = count_maybe(3, tick_time);
      result_event = count_maybe(success ? 4 : 7, tick_time);
      if (success)
        void'(add_version(slot, {64'd0, make_bench_entry(rate, entry[45:36])}, $realtime, NEVER, 1'b1, 1'b1));
      wait_cycles(1100);
      read_counter(3, received);
      read_bench(benchmark, seen);
      taken = received == 1;
      if (taken) begin
        event_done(received_event, tick_time);
        event_done(result_event, tick_time);
        if (success)
          check(seen == make_bench_entry(rate, entry[45:36]), $sformatf("tick at edge %0d after the reset taken but not written", k));
      end
      else begin
        event_drop(received_event);
        event_drop(result_event);
        check(seen == entry[63:0], $sformatf("tick at edge %0d after the reset not counted, yet benchmark %0d changed", k, benchmark));
      end
      settle_slot(slot, {64'd0, seen}, $realtime);
      progress($sformatf("tick at clk edge %0d after rst_n rose: %s", k, taken ? "taken" : "not taken"));
      if (!taken)
        break;
      first_taken = k;
    end
    // Port flops leave reset by the fifth edge: a tick is taken at that edge, while req_ready
    // is set by it and the first request transfer comes one edge later.
    check(first_taken >= 1 && first_taken <= 5, $sformatf("tick port first took a tick %0d edges after rst_n rose", first_taken));
    check(request_edge >= 1 && request_edge <= 6, $sformatf("first request transfer %0d edges after rst_n rose", request_edge));
    check(first_taken - request_edge <= 1 && request_edge - first_taken <= 1,
          $sformatf("tick port opened at edge %0d and request port at edge %0d", first_taken, request_edge));

    // a request withdrawn in the cycle before the port opens is never taken
    request_driver_on = 1'b0;
    main_reset(48.0);
    tag = allocate_tag();
    if (request_edge > 2) begin
      repeat (request_edge - 2) @(posedge clk);
      @(negedge clk);
    end
    req_valid = 1'b1;
    req_data = make_request(12'(tag), 1'b0, 36'(percent_rate(4.0)), 10'(traffic_bonds[0]), 16'd0, 16'd0);
    @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    wait_main_open(20);
    request_driver_on = 1'b1;
    wait_cycles(400);
    read_counter(0, received);
    tag_reserved[tag] = 1'b0;
    progress($sformatf("request shown only in the cycle before the port opened: %0d taken", received));

    // a request held from inside the reset and a tick in the port's first cycle
    wait_tick_spacing();
    tick = settled_tick(benchmark);
    main_reset_fall();
    wait_cycles(6);
    random_request(traffic_bonds, 0, tag);
    #(48.0 * period_ns);
    main_reset_rise_now();
    rise_cycle = cycle;
    tick_at_edge(first_taken, tick);
    predict_tick(tick, $realtime - period_ns / 2.0);
    wait_cycles(8);
    accepted_edge = -1;
    if (in_flight.exists(tag))
      accepted_edge = in_flight[tag].accepted_cycle - rise_cycle;
    check(accepted_edge == longint'(request_edge),
          $sformatf("request held through the reset taken at edge %0d after rst_n rose, not at edge %0d", accepted_edge, request_edge));
    drain(2000);
    settle_ticks(6);
    read_bench(benchmark, seen);
    progress($sformatf("request and tick in the first open cycle: ports open at edges %0d (ticks) and %0d (requests)",
                       first_taken, request_edge));
  endtask

  // ---------------------------------------------------------------------
  // ring port after the ring reset
  // ---------------------------------------------------------------------

  task automatic ring_open_sweep();
    int first_taken;
    int id;
    int status;
    logic [127:0] response;
    first_taken = -1;
    for (int k = 6; k >= 1; k--) begin
      bit taken;
      ring_acquire();
      ring_idle(8);
      ring_reset(4);
      ring_header_at_edge(k, header_word(4, 1, all_benchmarks[k % 16]), id);
      ring_idle(6);
      ring_release();
      ring_wait(id);
      taken = frames[id].seen[0];
      ring_fetch(status, response);
      check(taken ? frames[id].status == 1 && status == 10 : status == 8,
            $sformatf("ring word at edge %0d after ring_rst_n rose: forwarded %0d, status %0d, fetch %0d", k, taken,
                      frames[id].status, status));
      progress($sformatf("ring command at ring_clk edge %0d after ring_rst_n rose: %s", k, taken ? "taken and executed" : "not taken"));
      if (!taken)
        break;
      first_taken = k;
    end
    check(first_taken >= 1 && first_taken <= 5, $sformatf("ring port first took a word %0d edges after ring_rst_n rose", first_taken));
  endtask

  // one-word commands in every ring cycle after rst_n rises: refused, then the first taken executes
  task automatic ring_after_main_reset();
    int ids [$];
    int id;
    int fetch;
    int first;
    int status;
    main_reset(48.0);
    ring_acquire();
    for (int k = 0; k < 14; k++) begin
      ring_put_frame(header_word(4, 1, all_benchmarks[k % 16]), '0, 1, id);
      ids.push_back(id);
    end
    ring_idle(4);
    ring_put_frame(header_word(6, 1, 0), '0, 5, fetch);
    ring_idle(1);
    ring_release();
    ring_wait(fetch);
    first = -1;
    foreach (ids[k])
      if (first < 0 && frames[ids[k]].status != 3)
        first = k;
    status = -1;
    if (first >= 0)
      status = frames[ids[first]].status;
    check(status == 1, $sformatf("first command after the main reset that was not refused has status %0d", status));
    check(frames[fetch].status == 10, $sformatf("fetch after the first commands read %0d", frames[fetch].status));
    progress($sformatf("after rst_n rose the ring refused %0d commands, then took the next", first));
  endtask

  // ---------------------------------------------------------------------
  // commands during a long main reset
  // ---------------------------------------------------------------------

  task automatic commands_in_main_reset();
    logic [127:0] old_terms;
    logic [63:0] old_entry;
    logic [63:0] entry;
    logic [127:0] value;
    int bond;
    int benchmark;
    int ids [5];
    int fetch;
    longint refused_before;
    longint refused_after;
    real fell;
    bond = traffic_bonds[2];
    benchmark = rolled_benchmarks[0];
    read_bench(benchmark, old_entry);
    read_terms(bond, old_terms);
    read_refused(refused_before);

    main_reset_fall();
    fell = $realtime;
    #(100.0);
    ring_acquire();
    ring_put_frame(header_word(1, 1, bond), random_bond(1, 255, 0), 5, ids[0]);
    ring_idle(4);
    ring_put_frame(header_word(3, 1, benchmark), {64'd0, bench_entry(1.0, bond)}, 3, ids[1]);
    ring_idle(4);
    ring_put_frame(header_word(2, 1, bond), '0, 1, ids[2]);
    ring_idle(4);
    ring_put_frame(header_word(4, 1, benchmark), '0, 1, ids[3]);
    ring_idle(4);
    ring_put_frame(header_word(5, 1, 0), '0, 1, ids[4]);
    ring_idle(4);
    ring_put_frame(header_word(6, 1, 0), '0, 5, fetch);
    ring_idle(1);
    ring_release();
    ring_wait(fetch);
    foreach (ids[k])
      check(frames[ids[k]].status == 3, $sformatf("%s during the main reset got status %0d, not refused reset",
                                                  command_name(frames[ids[k]].words[0][3:0]), frames[ids[k]].status));
    check(frames[fetch].status == 10, $sformatf("fetch during the main reset read %0d; the last accepted command was done",
                                                frames[fetch].status));
    read_refused(refused_after);
    check(refused_after - refused_before == 5, $sformatf("ring counter rose by %0d for 5 refused commands", refused_after - refused_before));
    #(5000.0 - ($realtime - fell));
    main_reset_rise_now();
    wait_main_open(20);
    read_terms(bond, value);
    read_bench(benchmark, entry);
    check(value == old_terms && entry == old_entry, "a command refused during the main reset changed a table");
    check_counters();
    progress("commands during a 5 us main reset were refused and changed nothing");
  endtask

  // ---------------------------------------------------------------------
  // resets in traffic
  // ---------------------------------------------------------------------

  // every slot, context and quote entry is full, and a tick is being solved
  task automatic main_reset_in_traffic();
    int tag;
    logic [63:0] entry;
    int benchmark;
    benchmark = tick_benchmarks[7];
    quote_ready_mode = 2;
    request_gap_max = 0;
    for (int k = 0; k < 340; k++)
      random_request(traffic_bonds, 2, tag);
    wait_cycles(2500);
    begin
      int one [$];
      one.push_back(benchmark);
      random_tick(one, 0);
    end
    wait_cycles(120);
    progress($sformatf("main reset with %0d requests inside and %0d waiting", in_flight.size(), request_queue.size()));
    main_reset(48.0);
    wait_main_open(20);
    quote_ready_mode = 1;
    quote_ready_percent = 60;
    read_bench(benchmark, entry);
    settle_slot(BENCH_BASE + benchmark, {64'd0, entry}, $realtime);
    for (int k = 0; k < 120; k++)
      random_request(traffic_bonds, 2, tag);
    drain(40000);
    check_counters();
    progress("traffic after the main reset checked");
  endtask

  task automatic ring_reset_in_traffic();
    traffic_done = 1'b0;
    fork
      begin
        quote_ready_mode = 3;
        request_gap_max = 4;
        request_traffic(400, 2);
        drain(40000);
        traffic_done = 1'b1;
      end
      begin
        int status;
        logic [127:0] response;
        longint count;
        repeat (4)
          random_ring_op();
        ring_acquire();
        ring_idle(8);
        ring_reset(4);
        ring_idle(8);
        ring_release();
        ring_fetch(status, response);
        check(status == 8, $sformatf("fetch after the ring reset read %0d", status));
        read_refused(count);
        check(count == 0, $sformatf("ring counter read %0d after the ring reset", count));
        while (!traffic_done)
          random_ring_op();
      end
      tick_traffic(tick_benchmarks, 5);
    join
    quote_ready_mode = 0;
    settle_ticks(10);
    check_counters();
    progress("ring reset alone in traffic checked");
  endtask

  // A ring reset must not make the main domain run the node's old command again.
  task automatic ring_reset_after_ticks();
    int benchmark;
    int one [$];
    logic [63:0] yield_before;
    logic [63:0] yield_after;
    longint written_before;
    longint written_after;
    longint solved_before;
    longint solved_after;
    int id;
    logic [127:0] value;
    benchmark = tick_benchmarks[5];
    one.push_back(benchmark);
    value = current_value(BENCH_BASE + benchmark);
    write_bench(benchmark, bench_entry(4.0, int'(value[45:36])));
    for (int k = 0; k < 6; k++)
      random_tick(one, 0);
    settle_ticks(6);
    read_bench(benchmark, yield_before);
    read_counter(8, written_before);
    read_counter(4, solved_before);
    ring_acquire();
    ring_idle(3);
    ring_reset(4);
    ring_release();
    wait_cycles(2000);
    read_bench(benchmark, yield_after);
    read_counter(8, written_after);
    read_counter(4, solved_after);
    check(yield_after == yield_before, $sformatf("benchmark %0d changed from %h to %h over a ring reset", benchmark, yield_before, yield_after));
    check(written_after == written_before && solved_after == solved_before,
          "a ring reset alone made the main domain write a table");
    progress("ring reset after a benchmark write and six ticks left the last tick's yield");

    // a ring reset just after a write's last word: it may complete, nothing else may happen
    ring_acquire();
    ring_put_frame(header_word(3, 1, benchmark), {64'd0, bench_entry(2.5, int'(yield_before[45:36]))}, 3, id);
    ring_idle(1);
    ring_reset(4);
    ring_idle(8);
    ring_release();
    wait_cycles(1000);
    read_bench(benchmark, yield_after);
    settle_slot(BENCH_BASE + benchmark, {64'd0, yield_after}, $realtime);
    progress($sformatf("ring reset one cycle after a benchmark write: the write %s", yield_after == yield_before ? "was dropped" : "completed"));
  endtask

  // both resets at their minimum lengths, overlapping in either order
  task automatic both_resets(input bit main_first);
    int status;
    logic [127:0] response;
    longint count;
    int tag;
    ring_acquire();
    ring_idle(8);
    @(posedge clk);
    #(period_ns * 0.4);
    fork
      begin
        if (!main_first)
          #(3.0 * period_ns);
        main_reset_fall_now();
        #(48.0 * period_ns);
        main_reset_rise_now();
      end
      begin
        if (main_first)
          #(2.0 * period_ns);
        ring_reset_fall_now();
        #(4.0 * ring_period_ns);
        ring_reset_rise_now();
      end
    join
    ring_idle(8);
    ring_release();
    wait_main_open(20);
    ring_fetch(status, response);
    check(status == 8, $sformatf("fetch after both resets read %0d", status));
    read_refused(count);
    check(count == 0, $sformatf("ring counter read %0d after both resets", count));
    check_counters();
    for (int k = 0; k < 30; k++)
      random_request(traffic_bonds, 2, tag);
    random_tick(tick_benchmarks, 0);
    drain(8000);
    settle_ticks(6);
    read_all_bench(tick_benchmarks);
    progress($sformatf("both resets together, %s first, checked", main_first ? "main" : "ring"));
  endtask

  // ---------------------------------------------------------------------
  // main reset in each clk cycle of a ring command's crossing
  // ---------------------------------------------------------------------

  task automatic main_reset_across_command(input int offset);
    int benchmark;
    int write_id;
    real edge_time;
    int status;
    logic [127:0] response;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] seen;
    longint written;
    benchmark = rolled_benchmarks[1];
    old_entry = current_value(BENCH_BASE + benchmark);
    new_entry = bench_entry(real'(random_range(50, 700)) / 100.0, pick(traffic_bonds));
    edge_time = $realtime + 80.0;
    edge_time = ring_phase_ns + ring_period_ns / 2.0 + ring_period_ns * $ceil((edge_time - ring_phase_ns - ring_period_ns / 2.0) / ring_period_ns);
    fork
      begin
        ring_acquire();
        #(edge_time - 2.8 * ring_period_ns - $realtime);
        ring_put_frame(header_word(3, 1, benchmark), {64'd0, new_entry}, 3, write_id);
        ring_idle(2);
        ring_release();
      end
      begin
        #(edge_time + (real'(offset) + 0.37) * period_ns - $realtime);
        main_reset_fall_now();
        #(48.0 * period_ns);
        main_reset_rise_now();
      end
    join
    wait_main_open(20);
    #(100.0);
    ring_fetch(status, response);
    read_bench(benchmark, seen);
    read_counter(8, written);
    if (frames[write_id].status == 1) begin
      check(status == 10 || status == 11, $sformatf("write accepted %0d cycles before a main reset: fetch read %0d", offset, status));
      check(status != 10 || seen == new_entry, $sformatf("write done across a main reset at offset %0d, yet the entry is %h", offset, seen));
    end
    check(seen == old_entry || seen == new_entry && frames[write_id].status == 1,
          $sformatf("benchmark %0d after a main reset at offset %0d reads %h", benchmark, offset, seen));
    settle_slot(BENCH_BASE + benchmark, {64'd0, seen}, $realtime);
    progress($sformatf("main reset %0d clk cycles after a benchmark write's last word: write status %0d, fetch %0d, %s",
                       offset, frames[write_id].status, status, seen == new_entry ? "executed" : "not executed"));
  endtask

  // ---------------------------------------------------------------------
  // the run
  // ---------------------------------------------------------------------

  task automatic test_resets();
    watchdog_ns = 240000.0;

    // both resets at their minimum lengths from a random start
    bring_up(48.0, 4);
    load_traffic_tables(16);
    check_counters();

    main_open_sweep();
    ring_open_sweep();
    ring_after_main_reset();
    commands_in_main_reset();
    main_reset_in_traffic();
    ring_reset_in_traffic();
    ring_reset_after_ticks();
    both_resets(1'b1);
    both_resets(1'b0);

    // even offsets in one seed's run and odd ones in the other
    for (int offset = -4 + run_seed % 2; offset <= 46; offset += 2)
      main_reset_across_command(offset);
    finish_traffic(all_benchmarks);
  endtask
