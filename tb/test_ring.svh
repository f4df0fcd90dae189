// Ring runs: frames, bursts, loads during traffic, and ring writes against ticks

  int burst_ids [$];

  // back-to-back frames of one command, then a fetch five cycles after the last word
  task automatic ring_burst(input int command, input int indices [$], input logic [127:0] values [$]);
    int id;
    int fetch;
    burst_ids.delete();
    ring_acquire();
    foreach (indices[k]) begin
      ring_put_frame(header_word(command, 1, indices[k]), values[k], 1 + payload_words(4'(command)), id);
      burst_ids.push_back(id);
    end
    ring_idle(4);
    ring_put_frame(header_word(6, 1, 0), '0, 5, fetch);
    ring_idle(1);
    ring_release();
    ring_wait(fetch);
  endtask

  task automatic burst_test(input int command, input int indices [$]);
    logic [127:0] old_values [$];
    logic [127:0] new_values [$];
    logic [127:0] value;
    logic [63:0] entry;
    longint refused_before;
    longint refused_after;
    int accepted;
    int refused;
    int pattern [$];

    // known contents first
    foreach (indices[k]) begin
      if (command == 1 || command == 2)
        old_values.push_back(random_bond(1, 255, pick(all_benchmarks)));
      else
        old_values.push_back({64'd0, bench_entry(real'(random_range(50, 700)) / 100.0, pick(traffic_bonds))});
      if (command == 1)
        new_values.push_back(random_bond(1, 255, pick(all_benchmarks)));
      else if (command == 3)
        new_values.push_back({64'd0, bench_entry(real'(random_range(50, 700)) / 100.0, pick(traffic_bonds))});
      else
        new_values.push_back('0);
    end
    if (command == 1 || command == 2)
      load_terms(indices, old_values);
    else begin
      logic [63:0] bench_values [$];
      foreach (old_values[k])
        bench_values.push_back(old_values[k][63:0]);
      load_bench(indices, bench_values);
    end
    read_refused(refused_before);

    ring_burst(command, indices, new_values);
    accepted = 0;
    refused = 0;
    foreach (burst_ids[k]) begin
      pattern.push_back(frames[burst_ids[k]].status);
      if (frames[burst_ids[k]].status == 1)
        accepted++;
      if (frames[burst_ids[k]].status == 2 || frames[burst_ids[k]].status == 3)
        refused++;
    end
    check(frames[burst_ids[0]].status == 1, $sformatf("first of 16 back-to-back %s frames not accepted", command_name(4'(command))));
    check(accepted + refused == 16, $sformatf("%0d of 16 %s frames neither accepted nor refused", 16 - accepted - refused,
                                              command_name(4'(command))));

    // refused frames changed nothing and accepted ones executed
    foreach (indices[k]) begin
      bit was_accepted;
      was_accepted = frames[burst_ids[k]].status == 1;
      if (command == 1 || command == 2) begin
        read_terms(indices[k], value);
        if (command == 1)
          check(value == (was_accepted ? new_values[k] : old_values[k]),
                $sformatf("terms %0d after a %s burst write: %h", indices[k], was_accepted ? "accepted" : "refused", value));
      end
      else begin
        read_bench(indices[k], entry);
        if (command == 3)
          check(entry == (was_accepted ? new_values[k][63:0] : old_values[k][63:0]),
                $sformatf("benchmark %0d after a %s burst write: %h", indices[k], was_accepted ? "accepted" : "refused", entry));
      end
    end
    read_refused(refused_after);
    check(refused_after - refused_before == refused,
          $sformatf("ring counter rose by %0d over a burst with %0d refused frames", refused_after - refused_before, refused));
    progress($sformatf("16 back-to-back %s frames: %0d accepted, %0d refused, statuses %p", command_name(4'(command)),
                       accepted, refused, pattern));
  endtask

  task automatic test_ring();
    int status;
    logic [127:0] response;
    longint count;
    int indices [$];
    watchdog_ns = 160000.0;
    bring_up(64.0, 6);

    // nothing accepted since the ring reset
    ring_fetch(status, response);
    check(status == 8 && response == '0, $sformatf("first fetch read status %0d, payload %h", status, response));
    read_refused(count);
    check(count == 0, $sformatf("ring counter read %0d after the ring reset", count));
    load_traffic_tables(24);

    // frames that pass the node or do nothing
    for (int k = 0; k < 6; k++) begin
      pass_through_frames();
      short_frames();
      reserved_frames();
    end
    for (int gap = 0; gap < 6; gap++)
      ring_pair(gap);
    progress("pass-through, short, reserved and paired frames done");

    // sixteen back-to-back shortest frames of each table command
    for (int k = 0; k < 16; k++)
      indices.push_back(100 + k);
    burst_test(4, indices);
    burst_test(3, indices);
    indices.delete();
    for (int k = 0; k < 16; k++)
      indices.push_back(unused_index());
    burst_test(2, indices);
    burst_test(1, indices);
    indices.delete();
    for (int k = 0; k < 16; k++)
      indices.push_back(k % 12);
    burst_test(5, indices);
    check_counters();

    // table loads and counter reads during traffic
    traffic_done = 1'b0;
    fork
      begin
        quote_ready_mode = 1;
        quote_ready_percent = 70;
        request_gap_max = 4;
        request_traffic(700, 3);
        drain(60000);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          int load_indices [$];
          logic [127:0] load_values [$];
          int bench_indices [$];
          logic [63:0] bench_values [$];
          for (int k = 0; k < 6; k++) begin
            load_indices.push_back(pick(racing_bonds));
            load_values.push_back(random_bond(1, 255, pick(all_benchmarks)));
          end
          load_terms(load_indices, load_values);
          for (int k = 0; k < 4; k++) begin
            bench_indices.push_back(pick(rolled_benchmarks));
            bench_values.push_back(bench_entry(real'(random_range(30, 700)) / 100.0, pick(traffic_bonds)));
          end
          load_bench(bench_indices, bench_values);
          for (int k = 0; k < 9; k++)
            read_counter(k, count);
        end
      end
      tick_traffic(tick_benchmarks, 10);
    join
    quote_ready_mode = 0;
    finish_traffic(all_benchmarks);
  endtask

  // ---------------------------------------------------------------------
  // ring write against a tick of the same benchmark
  // ---------------------------------------------------------------------

  localparam int RING_FIRST = 0;
  localparam int CANCELLED = 1;
  localparam int TICK_FIRST = 2;

  int race_benchmark;
  int race_bonds [2];
  int race_outcome [int];

  function automatic string outcome_name(input int outcome);
    case (outcome)
      RING_FIRST: return "ring write first, tick solved from it";
      CANCELLED: return "tick cancelled";
      TICK_FIRST: return "tick written first, ring value kept";
      default: return "no allowed outcome";
    endcase
  endfunction

  // The tick is taken `offset` clk cycles after the ring write's last word (before it when negative).
  task automatic race_trial(input int offset, output int outcome);
    int slot;
    logic [127:0] value;
    logic [63:0] old_entry;
    logic [63:0] ring_entry;
    logic [63:0] ring_first_entry;
    logic [63:0] seen;
    logic [95:0] tick;
    logic success_old;
    logic success_ring;
    logic signed [35:0] rate;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;
    int other_bond;
    real edge_time;
    real tick_time;
    real earliest;
    longint counts_before [4];
    longint counts_after [4];
    int attempts;
    int trial_uid;
    int open_events [3];
    int write_id;
    int fetch_id;

    slot = BENCH_BASE + race_benchmark;
    value = current_value(slot);
    old_entry = value[63:0];
    other_bond = int'(old_entry[45:36]) == race_bonds[0] ? race_bonds[1] : race_bonds[0];

    // a tick that converges from either seed
    attempts = 0;
    do begin
      ring_entry = make_bench_entry(36'(longint'($signed(old_entry[35:0])) + percent_rate(real'(random_range(-40, 40)) / 100.0)),
                                    10'(other_bond));
      tick = tick_toward(race_benchmark, longint'($signed(old_entry[35:0])) + percent_rate(real'(random_range(-20, 20)) / 100.0),
                         random_range(0, bond_length(int'(old_entry[45:36])) - 1));
      solve_tick(tick, old_entry, current_value(int'(old_entry[45:36])), success_old, rate, reason, setup, steps);
      solve_tick(tick, ring_entry, current_value(other_bond), success_ring, rate, reason, setup, steps);
      ring_first_entry = make_bench_entry(rate, 10'(other_bond));
      attempts++;
    end while (!(success_old && success_ring && ring_first_entry != ring_entry) && attempts < 20);
    check(success_old && success_ring, "bench found no tick that converges from both seeds");

    for (int k = 0; k < 4; k++)
      read_counter(k == 0 ? 3 : k == 1 ? 4 : k == 2 ? 6 : 7, counts_before[k]);

    // plan the ring write's last word and the tick
    earliest = $realtime + 300.0;
    if (last_tick_cycle >= 0)
      earliest = earliest > $realtime + real'(last_tick_cycle + TICK_SPACING + 2 - cycle) * period_ns ?
                 earliest : $realtime + real'(last_tick_cycle + TICK_SPACING + 2 - cycle) * period_ns;
    edge_time = earliest - real'(offset) * period_ns;
    if (edge_time < $realtime + 300.0)
      edge_time = $realtime + 300.0;
    edge_time = ring_phase_ns + ring_period_ns / 2.0 + ring_period_ns * $ceil((edge_time - ring_phase_ns - ring_period_ns / 2.0) / ring_period_ns);
    tick_time = period_ns / 2.0 + period_ns * $ceil((edge_time + real'(offset) * period_ns - period_ns / 2.0) / period_ns);
    fork
      begin
        ring_acquire();
        #(edge_time - 2.8 * ring_period_ns - $realtime);
        ring_put_frame(header_word(3, 1, race_benchmark), {64'd0, ring_entry}, 3, write_id);
        ring_idle(4);
        ring_put_frame(header_word(6, 1, 0), '0, 5, fetch_id);
        ring_idle(1);
        ring_release();
      end
      begin
        #(tick_time - 0.75 * period_ns - $realtime);
        @(negedge clk);
        tick_valid = 1'b1;
        tick_data = tick;
        @(negedge clk);
        tick_valid = 1'b0;
      end
    join
    check(frames[write_id].last_time > edge_time - 0.5 && frames[write_id].last_time < edge_time + 0.5,
          $sformatf("bench placed the race write at %.3f ns, off its planned edge at %.3f ns", frames[write_id].last_time, edge_time));

    // one of the three outcomes follows; until a read tells which, allow each
    void'(count_event(3, tick_time, tick_time + counter_lag_ns, 1'b0));
    open_events[0] = count_maybe(4, tick_time);
    open_events[1] = count_maybe(6, tick_time);
    open_events[2] = count_maybe(7, tick_time);
    trial_uid = add_version(slot, {64'd0, ring_first_entry}, edge_time, NEVER, 1'b1, 1'b1);
    wait_cycles(600);
    for (int poll = 0; poll < 10; poll++) begin
      for (int k = 0; k < 4; k++)
        read_counter(k == 0 ? 3 : k == 1 ? 4 : k == 2 ? 6 : 7, counts_after[k]);
      if (counts_after[0] - counts_before[0] == (counts_after[1] - counts_before[1]) + (counts_after[2] - counts_before[2]) + (counts_after[3] - counts_before[3]))
        break;
      wait_cycles(500);
    end
    read_bench(race_benchmark, seen);

    outcome = -1;
    if (counts_after[0] - counts_before[0] != 1)
      fail($sformatf("race tick at offset %0d counted %0d times as received", offset, counts_after[0] - counts_before[0]));
    else if (counts_after[2] - counts_before[2] == 1 && counts_after[1] == counts_before[1] && counts_after[3] == counts_before[3] && seen == ring_entry)
      outcome = CANCELLED;
    else if (counts_after[1] - counts_before[1] == 1 && counts_after[2] == counts_before[2] && counts_after[3] == counts_before[3] && seen == ring_entry)
      outcome = TICK_FIRST;
    else if (counts_after[1] - counts_before[1] == 1 && counts_after[2] == counts_before[2] && counts_after[3] == counts_before[3] && seen == ring_first_entry)
      outcome = RING_FIRST;
    if (outcome < 0)
      fail($sformatf("ring write against a tick at offset %0d: solved +%0d, cancelled +%0d, failed +%0d, entry %h; ring wrote %h, a tick after it gives %h",
                     offset, counts_after[1] - counts_before[1], counts_after[2] - counts_before[2], counts_after[3] - counts_before[3], seen, ring_entry, ring_first_entry));
    else if (outcome == RING_FIRST && tick_time <= edge_time)
      fail($sformatf("tick at offset %0d was solved from a ring write whose last word had not arrived", offset));
    else if (outcome != RING_FIRST && tick_time > edge_time + 4.0 * ring_period_ns + 1.0)
      fail($sformatf("tick at offset %0d came after the ring write completed, yet %s", offset, outcome_name(outcome)));

    // replace the open events with what happened
    for (int k = 0; k < 3; k++)
      event_drop(open_events[k]);
    if (outcome == CANCELLED)
      void'(count_event(6, tick_time, $realtime, 1'b0));
    else if (outcome >= 0)
      void'(count_event(4, tick_time, $realtime, 1'b0));
    settle_slot(slot, {64'd0, seen}, $realtime);
    race_outcome[offset] = outcome;
  endtask

  task automatic race_at(input int offset);
    int outcome;
    if (race_outcome.exists(offset))
      return;
    race_trial(offset, outcome);
    progress($sformatf("ring write %0d cycles %s the tick: %s", offset < 0 ? -offset : offset,
                       offset < 0 ? "after" : "before", outcome_name(outcome)));
  endtask

  // Find the first and the last solve cycle in which a ring write cancels the tick.
  task automatic test_race();
    int coarse [$];
    int high;
    int low;
    int middle;
    int previous;
    int first_cancel;
    int last_cancel;
    int race_list [$];
    int offsets [$];
    first_cancel = 0;
    last_cancel = 0;
    watchdog_ns = 200000.0;
    bring_up(64.0, 6);
    load_traffic_tables(8);
    race_benchmark = 40;
    race_bonds[0] = unused_index();
    race_bonds[1] = unused_index();

    // the second bond shares the first one's coupon days, so that a tick settles inside both
    begin
      int indices [$];
      logic [127:0] values [$];
      logic [63:0] bench_values [$];
      int bench_indices [$];
      logic [127:0] second;
      indices.push_back(race_bonds[0]);
      indices.push_back(race_bonds[1]);
      values.push_back(bond_terms(4.0, 1, 0, 8, 182, race_benchmark));
      second = values[0];
      second[23:0] = coupon_code(6.0);
      second[34:27] = 8'd7;
      values.push_back(second);
      load_terms(indices, values);
      bench_indices.push_back(race_benchmark);
      bench_values.push_back(bench_entry(3.5, race_bonds[0]));
      load_bench(bench_indices, bench_values);
    end

    coarse = '{60, 4, 0, -4, -100, -300, -600, -1000};
    foreach (coarse[k])
      race_at(coarse[k]);

    // narrow both edges of the cancel window to one cycle
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      int inner;
      int outer;
      bit found;
      found = 1'b0;
      for (int k = 0; k + 1 < coarse.size(); k++) begin
        int a;
        int b;
        a = race_outcome[coarse[k]];
        b = race_outcome[coarse[k + 1]];
        if (edge_index == 0 && a == RING_FIRST && b == CANCELLED) begin
          outer = coarse[k];
          inner = coarse[k + 1];
          found = 1'b1;
        end
        if (edge_index == 1 && a == CANCELLED && b == TICK_FIRST) begin
          inner = coarse[k];
          outer = coarse[k + 1];
          found = 1'b1;
        end
      end
      check(found, $sformatf("no %s edge of the cancel window between offsets %0d and %0d", edge_index == 0 ? "first" : "last",
                             coarse[0], coarse[coarse.size() - 1]));
      if (!found)
        continue;
      while (inner - outer > 1 || outer - inner > 1) begin
        middle = (inner + outer) / 2;
        race_at(middle);
        if (race_outcome[middle] == CANCELLED)
          inner = middle;
        else
          outer = middle;
      end
      if (edge_index == 0)
        first_cancel = inner;
      else
        last_cancel = inner;
    end

    // outcomes must run ring first, cancelled, tick first as the tick moves earlier
    // sort the offsets by hand, since the simulator's sort of negative ints is not reliable
    foreach (race_outcome[offset]) begin
      int position;
      position = 0;
      while (position < offsets.size() && offsets[position] < offset)
        position++;
      offsets.insert(position, offset);
    end
    previous = TICK_FIRST;
    foreach (offsets[k]) begin
      check(race_outcome[offsets[k]] <= previous, $sformatf("race outcome at offset %0d out of order", offsets[k]));
      if (race_outcome[offsets[k]] >= 0)
        previous = race_outcome[offsets[k]];
    end
    middle = (first_cancel + last_cancel) / 2;
    race_at(middle);
    check(race_outcome[middle] == CANCELLED, $sformatf("ring write in the middle of the solve (offset %0d) did not cancel", middle));
    progress($sformatf("cancel window from offset %0d to %0d", first_cancel, last_cancel));
    race_list = all_benchmarks;
    race_list.push_back(race_benchmark);
    finish_traffic(race_list);
  endtask
