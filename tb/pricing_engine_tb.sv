// Pricing engine testbench

`timescale 1ns/1ps

module pricing_engine_tb;
  import pricing_model::*;

  localparam real NEVER = 1.0e15;
  localparam int TICK_SPACING = 1024;
  localparam int BENCH_BASE = 1024;
  localparam int SLOTS = 1024 + 128;

  // ports
  logic clk;
  logic rst_n;
  logic req_valid;
  logic [127:0] req_data;
  logic req_ready;
  logic tick_valid;
  logic [95:0] tick_data;
  logic quote_valid;
  logic [127:0] quote_data;
  logic quote_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pricing_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .tick_valid(tick_valid),
    .tick_data(tick_data),
    .quote_valid(quote_valid),
    .quote_data(quote_data),
    .quote_ready(quote_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int run_seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_ns;

  // time and cycle counts
  longint cycle;
  longint ring_cycle;

  // results
  int mismatches;
  int checks;
  string first_mismatches [$];

  function automatic void fail(input string message);
    string line;
    mismatches++;
    line = $sformatf("MISMATCH %0d at %.3f ns, clk cycle %0d: %s", mismatches, $realtime, cycle, message);
    if (mismatches <= 12)
      $display("%s", line);
    if (mismatches <= 5)
      first_mismatches.push_back(line);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void progress(input string message);
    $display("[%s %.1f ns, cycle %0d] %s", test_name, $realtime, cycle, message);
  endfunction

  function automatic real min_real(input real a, input real b);
    return a < b ? a : b;
  endfunction

  // random numbers
  // The bench keeps its own generator so that a seed gives the same traffic in every simulator.
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // units
  function automatic longint percent_rate(input real percent);
    return longint'(percent / 100.0 * 4294967296.0);
  endfunction

  function automatic logic [23:0] coupon_code(input real per_hundred);
    return 24'(longint'(per_hundred * 65536.0));
  endfunction

  function automatic real rate_percent(input logic signed [35:0] rate);
    return real'(rate) / 4294967296.0 * 100.0;
  endfunction

  // ---------------------------------------------------------------------
  // table contents as the bench knows them
  // ---------------------------------------------------------------------

  // Every write to an entry is a version with a window in which it must have taken place. A
  // version marked maybe was cut off by a reset and may never have happened. Versions are kept
  // in one store keyed by a rising id, because Verilator loses writes to queues inside arrays.
  typedef struct {
    int slot;
    logic [127:0] value;
    real earliest;
    real latest;
    bit maybe;
    bit from_tick;
    bit observed;
  } version_t;

  version_t version_store [int];
  int version_uid;
  bit needs_resolve [SLOTS];

  function automatic int add_version(input int slot, input logic [127:0] value, input real earliest,
                                     input real latest, input bit maybe, input bit from_tick);
    version_t entry;
    entry.slot = slot;
    entry.value = value;
    entry.earliest = earliest;
    entry.latest = latest;
    entry.maybe = maybe;
    entry.from_tick = from_tick;
    entry.observed = 1'b0;
    version_uid++;
    version_store[version_uid] = entry;
    return version_uid;
  endfunction

  function automatic bit version_exists(input int uid);
    return uid > 0 && version_store.exists(uid);
  endfunction

  function automatic int last_version(input int slot);
    int last;
    last = 0;
    foreach (version_store[uid])
      if (version_store[uid].slot == slot)
        last = uid;
    return last;
  endfunction

  function automatic void refresh_resolve(input int slot);
    needs_resolve[slot] = 1'b0;
    foreach (version_store[uid])
      if (version_store[uid].slot == slot && version_store[uid].maybe)
        needs_resolve[slot] = 1'b1;
  endfunction

  function automatic void set_version_maybe(input int uid, input real latest);
    if (!version_exists(uid))
      return;
    version_store[uid].maybe = 1'b1;
    version_store[uid].latest = min_real(version_store[uid].latest, latest);
    needs_resolve[version_store[uid].slot] = 1'b1;
  endfunction

  function automatic void set_version_done(input int uid, input real latest);
    if (!version_exists(uid))
      return;
    version_store[uid].maybe = 1'b0;
    version_store[uid].latest = min_real(version_store[uid].latest, latest);
    refresh_resolve(version_store[uid].slot);
  endfunction

  // the version can be what an access in [start, stop] saw
  function automatic bit version_candidate(input int uid, input real start, input real stop);
    int slot;
    slot = version_store[uid].slot;
    if (version_store[uid].earliest > stop)
      return 1'b0;
    foreach (version_store[later])
      if (later > uid && version_store[later].slot == slot && !version_store[later].maybe)
        return version_store[later].latest > start;
    return 1'b1;
  endfunction

  // an access in [start, stop] saw the version
  function automatic void version_seen(input int uid, input real start, input real stop);
    int slot;
    int gone [$];
    slot = version_store[uid].slot;
    version_store[uid].observed = 1'b1;
    version_store[uid].maybe = 1'b0;
    foreach (version_store[other]) begin
      if (version_store[other].slot != slot)
        continue;
      if (other <= uid && !version_store[other].maybe)
        version_store[other].latest = min_real(version_store[other].latest, stop);
      if (other > uid && version_store[other].maybe && version_store[other].latest < start)
        gone.push_back(other);
    end
    foreach (gone[k])
      version_store.delete(gone[k]);
    refresh_resolve(slot);
  endfunction

  // drop versions that no access can see any more
  function automatic void prune_versions(input int slot, input real oldest);
    int uids [$];
    int gone [$];
    foreach (version_store[uid])
      if (version_store[uid].slot == slot)
        uids.push_back(uid);
    for (int k = 0; k + 1 < uids.size(); k++) begin
      bit superseded;
      superseded = 1'b0;
      for (int j = k + 1; j < uids.size(); j++)
        if (!version_store[uids[j]].maybe) begin
          superseded = version_store[uids[j]].latest < oldest;
          break;
        end
      if (!superseded)
        break;
      gone.push_back(uids[k]);
    end
    foreach (gone[k])
      version_store.delete(gone[k]);
  endfunction

  // the value that the next access will see once everything issued has happened
  function automatic logic [127:0] current_value(input int slot);
    int last;
    last = last_version(slot);
    if (last == 0)
      return '0;
    return version_store[last].value;
  endfunction

  function automatic bit known(input int slot);
    return last_version(slot) != 0;
  endfunction

  // forget the history once a read has settled the entry
  function automatic void settle_slot(input int slot, input logic [127:0] value, input real at);
    int gone [$];
    int uid;
    foreach (version_store[other])
      if (version_store[other].slot == slot)
        gone.push_back(other);
    foreach (gone[k])
      version_store.delete(gone[k]);
    uid = add_version(slot, value, at, at, 1'b0, 1'b0);
    version_store[uid].observed = 1'b1;
    needs_resolve[slot] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // status counters as the bench knows them
  // ---------------------------------------------------------------------

  typedef struct {
    int counter;
    real earliest;
    real latest;
    bit from_tick;
    bit maybe;
  } count_event_t;

  count_event_t count_events [int];
  int event_uid;
  real counter_lag_ns;

  function automatic int count_event(input int counter, input real earliest, input real latest, input bit from_tick);
    count_event_t entry;
    entry.counter = counter;
    entry.earliest = earliest;
    entry.latest = latest;
    entry.from_tick = from_tick;
    entry.maybe = 1'b0;
    event_uid++;
    count_events[event_uid] = entry;
    return event_uid;
  endfunction

  // an event that may never happen
  function automatic int count_maybe(input int counter, input real earliest);
    int id;
    id = count_event(counter, earliest, NEVER, 1'b0);
    count_events[id].maybe = 1'b1;
    return id;
  endfunction

  function automatic void event_maybe(input int id);
    if (!count_events.exists(id))
      return;
    count_events[id].maybe = 1'b1;
    count_events[id].latest = NEVER;
  endfunction

  function automatic void event_done(input int id, input real at);
    if (!count_events.exists(id))
      return;
    count_events[id].maybe = 1'b0;
    count_events[id].latest = min_real(count_events[id].latest, at);
  endfunction

  function automatic void event_drop(input int id);
    if (count_events.exists(id))
      count_events.delete(id);
  endfunction

  function automatic int count_lower(input int counter, input real at);
    int total;
    total = 0;
    foreach (count_events[id])
      if (count_events[id].counter == counter && count_events[id].latest <= at)
        total++;
    return total;
  endfunction

  function automatic int count_upper(input int counter, input real at);
    int total;
    total = 0;
    foreach (count_events[id])
      if (count_events[id].counter == counter && count_events[id].earliest <= at)
        total++;
    return total;
  endfunction

  // the time at which the bench's count of a counter reached a value
  function automatic real count_reached(input int counter, input longint value);
    real times [$];
    foreach (count_events[id])
      if (count_events[id].counter == counter)
        times.push_back(count_events[id].earliest);
    times.sort();
    if (value < 1 || value > times.size())
      return -1.0;
    return times[value - 1];
  endfunction

  function automatic void clear_counts();
    count_events.delete();
  endfunction

  // ---------------------------------------------------------------------
  // resets as the bench drove them
  // ---------------------------------------------------------------------

  // The main reset state reaches the ring side within the 48-cycle minimum length. Its release
  // is given 60 ns to get there, a bound of this bench.
  real release_slack_ns;
  real main_fall [$];
  real main_rise [$];
  real ring_fall [$];
  real ring_rise [$];

  function automatic bit main_reset_overlaps(input real start, input real stop, input real tail);
    foreach (main_fall[k])
      if (main_fall[k] <= stop && main_rise[k] + tail >= start)
        return 1'b1;
    return 1'b0;
  endfunction

  // the ring side must see this reset
  function automatic bit main_reset_held(input real at);
    foreach (main_fall[k])
      if (main_fall[k] + 48.0 * period_ns <= at && at < main_rise[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // requests and quotes
  // ---------------------------------------------------------------------

  typedef struct {
    logic [127:0] request;
    real accepted;
    longint accepted_cycle;
  } flight_t;

  flight_t in_flight [int];
  logic [127:0] quote_log [int];
  bit tag_reserved [4096];
  real tag_dead [4096];
  int tag_cursor;
  logic [127:0] request_queue [$];
  int request_gap_min;
  int request_gap_max;
  int request_gap_left;
  bit request_driver_on;
  int quote_ready_mode;
  int quote_ready_percent;
  int quote_ready_hold;
  longint requests_accepted;
  longint quotes_seen;
  bit main_armed;
  bit quote_watch;
  longint quote_watch_count;
  longint quote_watch_first;
  longint quote_watch_last;
  bit quote_watch_tags [4096];

  function automatic int allocate_tag();
    for (int n = 0; n < 4096; n++) begin
      int tag;
      tag = (tag_cursor + n) % 4096;
      if (!tag_reserved[tag] && (tag_dead[tag] == 0.0 || tag_dead[tag] + 20000.0 < $realtime)) begin
        tag_cursor = (tag + 1) % 4096;
        tag_reserved[tag] = 1'b1;
        tag_dead[tag] = 0.0;
        return tag;
      end
    end
    fail("bench ran out of free tags");
    return 0;
  endfunction

  function automatic real oldest_access();
    real oldest;
    oldest = $realtime;
    foreach (in_flight[tag])
      oldest = min_real(oldest, in_flight[tag].accepted);
    if (accepted_valid)
      oldest = min_real(oldest, accepted_header_time);
    return oldest - 200.0;
  endfunction

  function automatic string quote_text(input logic [127:0] quote);
    return $sformatf("tag %0d status %0d price %h accrued %h yield %h", quote[11:0], quote[13:12], quote[45:14],
                     quote[77:46], quote[113:78]);
  endfunction

  // accept any outcome that the terms and benchmark versions in the window allow
  function automatic void check_quote(input logic [127:0] quote, input real now);
    int tag;
    logic [127:0] request;
    int bond;
    real start;
    bit matched;
    logic [127:0] expected;
    int match_count;
    int matched_bench;
    int terms_uids [$];

    tag = int'(quote[11:0]);
    if (!in_flight.exists(tag)) begin
      if (tag_dead[tag] != 0.0)
        fail($sformatf("quote for tag %0d, which was inside the engine at the last main reset: %s", tag, quote_text(quote)));
      else
        fail($sformatf("quote for tag %0d with no request in flight: %s", tag, quote_text(quote)));
      return;
    end
    request = in_flight[tag].request;
    start = in_flight[tag].accepted - 1.0;
    bond = int'(request[58:49]);
    matched = 1'b0;
    expected = '0;
    checks++;
    if (!known(bond))
      fail($sformatf("bench sent tag %0d to bond %0d, which it never loaded", tag, bond));
    foreach (version_store[uid])
      if (version_store[uid].slot == bond && version_candidate(uid, start, now))
        terms_uids.push_back(uid);
    foreach (terms_uids[t]) begin
      logic [127:0] terms;
      logic [127:0] record;
      int bench_slot;
      terms = version_store[terms_uids[t]].value;
      record = form_record(request, terms);
      bench_slot = BENCH_BASE + int'(record[55:49]);
      if (!request[12] || record[127] || !known(bench_slot)) begin
        logic [127:0] candidate;
        candidate = quote_for(request, terms, 64'd0);
        if (request[12] && !record[127] && !known(bench_slot))
          fail($sformatf("bench sent spread tag %0d for benchmark %0d, which it never loaded", tag, bench_slot - BENCH_BASE));
        expected = candidate;
        if (candidate == quote) begin
          matched = 1'b1;
          version_seen(terms_uids[t], start, now);
          break;
        end
      end
      else begin
        match_count = 0;
        matched_bench = 0;
        foreach (version_store[uid]) begin
          logic [127:0] candidate;
          if (version_store[uid].slot != bench_slot || !version_candidate(uid, start, now))
            continue;
          candidate = quote_for(request, terms, version_store[uid].value[63:0]);
          expected = candidate;
          if (candidate == quote) begin
            matched = 1'b1;
            match_count++;
            matched_bench = uid;
          end
        end
        if (matched) begin
          version_seen(terms_uids[t], start, now);
          if (match_count == 1)
            version_seen(matched_bench, start, now);
          break;
        end
      end
    end
    if (!matched)
      fail($sformatf("quote mismatch for %s request tag %0d bond %0d: expected %s, seen %s",
                     request[12] ? "spread" : "yield", tag, bond, quote_text(expected), quote_text(quote)));
    quote_log[tag] = quote;
    in_flight.delete(tag);
    tag_reserved[tag] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // ticks
  // ---------------------------------------------------------------------

  typedef struct {
    logic [95:0] tick;
    real taken;
    int slot;
    bit success;
    int uid;
    int event_id;
  } tick_record_t;

  tick_record_t ticks_open [$];
  longint last_tick_cycle;

  // predict a tick from the entry and terms that its solve will find
  function automatic void predict_tick(input logic [95:0] tick, input real taken);
    tick_record_t record;
    int slot;
    logic [63:0] entry;
    logic [127:0] terms;
    logic success;
    logic signed [35:0] rate;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;

    slot = BENCH_BASE + int'(tick[6:0]);
    if (!known(slot) || needs_resolve[slot])
      fail($sformatf("bench ticked benchmark %0d with no settled entry", tick[6:0]));
    entry = current_value(slot);
    terms = current_value(int'(entry[45:36]));
    solve_tick(tick, entry, terms, success, rate, reason, setup, steps);
    record.tick = tick;
    record.taken = taken;
    record.slot = slot;
    record.success = success;
    record.uid = 0;
    void'(count_event(3, taken, taken + counter_lag_ns, 1'b0));
    if (success) begin
      record.uid = add_version(slot, {64'd0, make_bench_entry(rate, entry[45:36])}, taken, NEVER, 1'b0, 1'b1);
      record.event_id = count_event(4, taken, NEVER, 1'b1);
    end
    else begin
      record.event_id = count_event(7, taken, NEVER, 1'b1);
    end
    prune_versions(slot, oldest_access());
    ticks_open.push_back(record);
  endfunction

  // every tick has been solved: close their windows
  function automatic void ticks_settled(input real at);
    foreach (count_events[id])
      if (count_events[id].from_tick && !count_events[id].maybe && count_events[id].latest > at)
        count_events[id].latest = at;
    // The simulator may evaluate both sides of &&, and reading a missing key adds it, so test first.
    foreach (ticks_open[k])
      if (ticks_open[k].success && version_exists(ticks_open[k].uid)) begin
        if (!version_store[ticks_open[k].uid].maybe && version_store[ticks_open[k].uid].latest > at)
          version_store[ticks_open[k].uid].latest = at;
      end
    ticks_open.delete();
  endfunction

  // ---------------------------------------------------------------------
  // main clock domain: drivers
  // ---------------------------------------------------------------------

  always @(posedge clk) begin
    if (request_driver_on) begin
      if (req_valid && req_ready) begin
        void'(request_queue.pop_front());
        request_gap_left = request_gap_max > 0 ? random_range(request_gap_min, request_gap_max) : 0;
      end
      if (!req_valid || req_ready) begin
        if (request_queue.size() > 0 && request_gap_left == 0) begin
          req_valid <= 1'b1;
          req_data <= request_queue[0];
        end
        else begin
          req_valid <= 1'b0;
          req_data <= {random32(), random32(), random32(), random32()};
          if (request_gap_left > 0)
            request_gap_left--;
        end
      end
    end
  end

  always @(posedge clk) begin
    case (quote_ready_mode)
      0: quote_ready <= 1'b1;
      1: quote_ready <= random_percent(quote_ready_percent);
      2: quote_ready <= 1'b0;
      default: begin
        if (quote_ready_hold == 0) begin
          quote_ready <= ~quote_ready;
          quote_ready_hold = random_range(1, 300);
        end
        else begin
          quote_ready_hold--;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // main clock domain: monitor
  // ---------------------------------------------------------------------

  int main_low_edges;
  int main_high_edges;
  bit main_closed;
  int main_open_edge;
  bit main_late_reported;
  longint req_ready_low_cycles;
  bit quote_held;
  logic [127:0] quote_held_data;
  longint quote_held_cycles;

  always @(posedge clk) begin
    real now;
    now = $realtime;
    cycle++;

    // reset windows
    if (!rst_n) begin
      main_low_edges++;
      main_high_edges = 0;
      if (main_low_edges >= 4)
        main_closed = 1'b1;
    end
    else begin
      main_high_edges++;
      main_low_edges = 0;
    end
    if (main_closed) begin
      if (quote_valid)
        fail($sformatf("quote_valid high while the main logic is in reset (%0d edges after rst_n %s)",
                       rst_n ? main_high_edges : main_low_edges, rst_n ? "rose" : "fell"));
      if (req_ready && !rst_n)
        fail($sformatf("req_ready high %0d edges after rst_n fell", main_low_edges));
      if (req_ready && rst_n) begin
        main_closed = 1'b0;
        main_open_edge = main_high_edges;
        main_armed = 1'b1;
        main_late_reported = 1'b0;
      end
      else if (rst_n && main_high_edges > 6 && !main_late_reported) begin
        fail("the request port was not open 5 edges after rst_n rose");
        main_late_reported = 1'b1;
      end
    end

    // request port
    if (main_armed && req_valid && !req_ready)
      req_ready_low_cycles++;
    if (req_valid && req_ready) begin
      int tag;
      tag = int'(req_data[11:0]);
      if (main_closed)
        fail("request taken while the port is closed");
      if (in_flight.exists(tag))
        fail($sformatf("bench sent tag %0d twice", tag));
      begin
        flight_t flight;
        flight.request = req_data;
        flight.accepted = now;
        flight.accepted_cycle = cycle;
        in_flight[tag] = flight;
      end
      requests_accepted++;
      void'(count_event(0, now, now + counter_lag_ns, 1'b0));
    end

    // quote port
    if (main_armed && quote_valid && quote_ready) begin
      if (main_closed)
        fail("quote sent while the port is closed");
      if (quote_watch && quote_watch_tags[quote_data[11:0]]) begin
        if (quote_watch_count == 0)
          quote_watch_first = cycle;
        quote_watch_last = cycle;
        quote_watch_count++;
        quote_watch_tags[quote_data[11:0]] = 1'b0;
      end
      check_quote(quote_data, now);
      quotes_seen++;
      void'(count_event(1, now, now + counter_lag_ns, 1'b0));
      if (quote_data[13:12] != PRICED)
        void'(count_event(2, now, now + counter_lag_ns, 1'b0));
    end

    // hold a quote that quote_ready kept back, unless a main reset closes the port
    if (quote_held && rst_n) begin
      quote_held_cycles++;
      check(quote_valid, $sformatf("quote_valid fell without a transfer while quote_ready was low (%s)",
                                   quote_text(quote_held_data)));
      if (quote_valid && quote_data != quote_held_data)
        fail($sformatf("quote_data changed without a transfer from %s to %s", quote_text(quote_held_data),
                       quote_text(quote_data)));
    end
    quote_held = main_armed && rst_n && quote_valid && !quote_ready;
    quote_held_data = quote_data;

    // tick port
    if (tick_valid) begin
      if (last_tick_cycle >= 0 && cycle - last_tick_cycle < TICK_SPACING)
        fail($sformatf("bench broke the tick spacing: %0d cycles", cycle - last_tick_cycle));
      last_tick_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------------
  // main clock domain: tasks
  // ---------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // queue a request; returns its tag
  task automatic send_request(input bit kind, input longint rate, input int bond, input int difference,
                              input int other_difference, output int tag);
    logic [127:0] terms;
    logic [15:0] settle;
    logic [15:0] settle3;
    logic [127:0] request;
    tag = allocate_tag();
    terms = current_value(bond);
    if (terms[26]) begin
      settle3 = 16'(int'(terms[66:51]) + difference);
      settle = 16'(int'(terms[50:35]) + other_difference);
    end
    else begin
      settle = 16'(int'(terms[50:35]) + difference);
      settle3 = 16'(int'(terms[66:51]) + other_difference);
    end
    request = make_request(12'(tag), kind, 36'(rate), 10'(bond), settle, settle3);
    request[127:91] = {random32(), 5'(random32())};
    request_queue.push_back(request);
  endtask

  task automatic send_raw_request(input logic [127:0] request);
    tag_reserved[request[11:0]] = 1'b1;
    request_queue.push_back(request);
  endtask

  // wait until every queued request has left as a quote
  task automatic drain(input int limit_cycles);
    int waited;
    int saved_mode;
    saved_mode = quote_ready_mode;
    if (quote_ready_mode == 2)
      quote_ready_mode = 0;
    waited = 0;
    while ((request_queue.size() > 0 || in_flight.size() > 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (request_queue.size() > 0 || in_flight.size() > 0) begin
      string missing;
      int shown;
      missing = "";
      shown = 0;
      foreach (in_flight[tag])
        if (shown < 8) begin
          missing = {missing, $sformatf(" %0d", tag)};
          shown++;
        end
      fail($sformatf("%0d requests never left as quotes and %0d were never taken after %0d cycles; tags in flight:%s",
                     in_flight.size(), request_queue.size(), limit_cycles, missing));
      in_flight.delete();
      request_queue.delete();
    end
    quote_ready_mode = saved_mode;
  endtask

  // present a tick for one cycle after the spacing allows it; inputs change on the falling edge
  task automatic send_tick(input logic [95:0] tick, input bit predict);
    @(negedge clk);
    while (last_tick_cycle >= 0 && cycle + 1 - last_tick_cycle < TICK_SPACING + 1)
      @(negedge clk);
    tick_valid = 1'b1;
    tick_data = {25'(random32()), tick[70:0]};
    @(negedge clk);
    tick_valid = 1'b0;
    tick_data = {random32(), random32(), random32()};
    if (predict)
      predict_tick(tick, $realtime - period_ns / 2.0);
  endtask

  // a tick toward a target yield, priced by the model at the tick's settlement
  function automatic logic [95:0] tick_toward(input int benchmark, input longint target, input int difference);
    logic [63:0] entry;
    logic [127:0] terms;
    logic [127:0] request;
    logic [127:0] quote;
    logic [15:0] settle;
    logic [15:0] settle3;
    terms = current_value(BENCH_BASE + benchmark);
    entry = terms[63:0];
    terms = current_value(int'(entry[45:36]));
    settle = 16'(int'(terms[50:35]) + difference);
    settle3 = 16'(int'(terms[66:51]) + difference);
    request = make_request(12'd0, 1'b0, 36'(target), entry[45:36], settle, settle3);
    quote = quote_for(request, terms, entry);
    return make_tick(7'(benchmark), quote[45:14], settle, settle3);
  endfunction

  // ---------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------

  // Drop rst_n partway into a clk cycle so that no edge races it.
  task automatic main_reset_fall();
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(random32() % 1000) / 1000.0));
    main_reset_fall_now();
  endtask

  task automatic main_reset_fall_now();
    real now;
    now = $realtime;
    rst_n = 1'b0;
    main_fall.push_back(now);
    main_rise.push_back(NEVER);
    main_fall_effects(now);
  endtask

  task automatic main_reset_rise_now();
    real now;
    now = $realtime;
    rst_n = 1'b1;
    main_rise[main_rise.size() - 1] = now;
    main_rise_effects(now);
  endtask

  // drive a main reset of the given number of clk periods
  task automatic main_reset(input real periods);
    main_reset_fall();
    #(periods * period_ns);
    main_reset_rise_now();
  endtask

  task automatic wait_main_open(input int limit_cycles);
    int waited;
    waited = 0;
    while ((main_closed || !rst_n) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // what a main reset discards, seen from the bench
  function automatic void main_fall_effects(input real now);
    foreach (ticks_open[k])
      if (ticks_open[k].success)
        set_version_maybe(ticks_open[k].uid, now + 6.0 * period_ns);
    ring_main_reset_fell(now);
  endfunction

  function automatic void main_rise_effects(input real now);
    foreach (in_flight[tag]) begin
      tag_dead[tag] = now;
      tag_reserved[tag] = 1'b0;
    end
    in_flight.delete();
    clear_counts();
    ticks_open.delete();
    accepted_event = -1;
  endfunction

  `include "ring_host.svh"
  `include "tests.svh"

  // ---------------------------------------------------------------------
  // start
  // ---------------------------------------------------------------------

  task automatic finish_run();
    if (mismatches == 0 && checks > 0) begin
      progress($sformatf("%0d checks, %0d requests, %0d quotes, %0d cycles with a quote held", checks, requests_accepted,
                         quotes_seen, quote_held_cycles));
      $display("BENCH PASS");
    end
    else begin
      progress($sformatf("%0d checks, %0d requests, %0d quotes, %0d cycles with a quote held; the first mismatches:", checks,
                         requests_accepted, quotes_seen, quote_held_cycles));
      foreach (first_mismatches[k])
        $display("  %s", first_mismatches[k]);
      $display("BENCH FAIL: %0d mismatches", mismatches);
    end
    $finish;
  endtask

  initial begin
    // bench state
    test_name = "";
    run_seed = 1;
    period_ns = 0.97;
    ring_period_ns = 10.0;
    watchdog_ns = 0.0;
    mismatches = 0;
    checks = 0;
    cycle = 0;
    ring_cycle = 0;
    version_uid = 0;
    counter_lag_ns = 0.0;
    release_slack_ns = 60.0;
    tag_cursor = 0;
    request_gap_min = 0;
    request_gap_max = 0;
    request_gap_left = 0;
    request_driver_on = 1'b1;
    quote_ready_mode = 0;
    quote_ready_percent = 50;
    quote_ready_hold = 0;
    requests_accepted = 0;
    quotes_seen = 0;
    main_armed = 1'b0;
    quote_watch = 1'b0;
    quote_watch_count = 0;
    quote_watch_first = 0;
    quote_watch_last = 0;
    last_tick_cycle = -1;
    main_low_edges = 0;
    main_high_edges = 0;
    main_closed = 1'b0;
    main_open_edge = 0;
    main_late_reported = 1'b0;
    req_ready_low_cycles = 0;
    quote_held = 1'b0;
    quote_held_data = '0;
    quote_held_cycles = 0;
    for (int index = 0; index < 4096; index++) begin
      tag_reserved[index] = 1'b0;
      tag_dead[index] = 0.0;
      quote_watch_tags[index] = 1'b0;
    end
    for (int index = 0; index < SLOTS; index++)
      needs_resolve[index] = 1'b0;
    ring_init();

    // ports from time zero, both resets asserted
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    tick_valid = 1'b0;
    tick_data = '0;
    quote_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    main_fall.push_back(0.0);
    main_rise.push_back(NEVER);
    ring_fall.push_back(0.0);
    ring_rise.push_back(NEVER);

    // settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.97;
    counter_lag_ns = 24.0 * period_ns;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random32());
    ring_phase_ns = real'(random32() % 10000) / 1000.0;
    progress($sformatf("seed %0d, clk %.3f ns, ring_clk %.1f ns with phase %.3f ns", run_seed, period_ns,
                       ring_period_ns, ring_phase_ns));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        run_test();
        finish_run();
      end
      begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: the %s run did not finish in %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
  end

endmodule
