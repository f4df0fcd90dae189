// Register ring host and monitor

  typedef struct {
    logic [4:0][31:0] words;
    int needed;
    int arrived;
    bit ended;
    real arrival_time;
    real last_time;
    longint arrival_ring;
    longint last_ring;
    logic [4:0][2:0] requirement;
    logic [4:0] seen;
    logic [4:0][31:0] out_words;
    int resolved_count;
    bit executes;
    int status;
    bit finished;
    int expect_kind;
    int expect_slot;
    real window_start;
    real window_stop;
    longint expect_low;
    longint expect_high;
  } frame_t;

  // payload checks
  localparam int PASS_UNCHANGED = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_TERMS = 2;
  localparam int EXPECT_BENCH = 3;
  localparam int EXPECT_COUNTER = 4;
  localparam int EXPECT_REFUSED = 5;

  frame_t frames [int];
  int ring_current;
  int ring_frames_driven;
  bit ring_lock;
  bit ring_side_header;
  int ring_side_id;
  longint ring_slot_cycle [16];
  int ring_slot_frame [16];
  int ring_slot_word [16];

  // ring reset state
  int ring_low_edges;
  int ring_high_edges;
  bit ring_closed;
  bit ring_armed;
  longint ring_open_arrival;

  // the node's last accepted command
  bit accepted_valid;
  int accepted_command;
  int accepted_address;
  real accepted_header_time;
  real accepted_last_time;
  longint accepted_last_ring;
  int accepted_slot;
  int accepted_uid;
  int accepted_event;

  // refused headers since the ring reset, by arrival cycle
  longint refused_ring [$];

  function automatic int payload_words(input logic [3:0] command);
    case (command)
      4'd1: return 4;
      4'd3: return 2;
      4'd6: return 4;
      4'd7: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] header_word(input int command, input int hops, input int address);
    return {6'd0, 10'(address), 8'(hops), 4'd0, 4'(command)};
  endfunction

  function automatic string command_name(input logic [3:0] command);
    case (command)
      4'd0: return "none";
      4'd1: return "terms write";
      4'd2: return "terms read";
      4'd3: return "benchmark write";
      4'd4: return "benchmark read";
      4'd5: return "counter read";
      4'd6: return "fetch";
      4'd7: return "ring counter";
      default: return "reserved";
    endcase
  endfunction

  function automatic void ring_init();
    ring_current = -1;
    ring_frames_driven = 0;
    ring_lock = 1'b0;
    ring_side_header = 1'b0;
    ring_side_id = -1;
    for (int slot = 0; slot < 16; slot++) begin
      ring_slot_cycle[slot] = -1;
      ring_slot_frame[slot] = -1;
      ring_slot_word[slot] = 0;
    end
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_closed = 1'b0;
    ring_armed = 1'b0;
    ring_open_arrival = -1;
    accepted_valid = 1'b0;
    accepted_command = 0;
    accepted_address = 0;
    accepted_header_time = 0.0;
    accepted_last_time = 0.0;
    accepted_last_ring = 0;
    accepted_slot = -1;
    accepted_uid = 0;
    accepted_event = -1;
  endfunction

  // ---------------------------------------------------------------------
  // effects of resets on the node
  // ---------------------------------------------------------------------

  // the last accepted command may have been stopped before it executed
  function automatic void accepted_may_be_lost(input real latest);
    if (!accepted_valid)
      return;
    if (accepted_uid != 0)
      set_version_maybe(accepted_uid, latest);
    event_maybe(accepted_event);
  endfunction

  function automatic void ring_main_reset_fell(input real now);
    if (accepted_valid && accepted_header_time + 8.0 * ring_period_ns + 1.0 >= now)
      accepted_may_be_lost(accepted_header_time + 8.0 * ring_period_ns + 1.0);
  endfunction

  task automatic ring_reset_fall_now();
    real now;
    now = $realtime;
    ring_rst_n = 1'b0;
    ring_fall.push_back(now);
    ring_rise.push_back(NEVER);

    // words already on their way out may be cut off
    for (int slot = 0; slot < 16; slot++)
      if (ring_slot_cycle[slot] > ring_cycle && ring_slot_frame[slot] >= 0) begin
        frame_t frame;
        frame = frames[ring_slot_frame[slot]];
        if (frame.requirement[ring_slot_word[slot]] == 2)
          frame.requirement[ring_slot_word[slot]] = 3;
        frames[ring_slot_frame[slot]] = frame;
      end

    // a command that the main domain already took may still complete
    if (accepted_valid && accepted_header_time + 8.0 * ring_period_ns + 1.0 >= now)
      accepted_may_be_lost(accepted_header_time + 8.0 * ring_period_ns + 1.0);
    accepted_valid = 1'b0;
    refused_ring.delete();
  endtask

  task automatic ring_reset_rise_now();
    ring_rst_n = 1'b1;
    ring_rise[ring_rise.size() - 1] = $realtime;
    ring_open_arrival = -1;
  endtask

  // Drop ring_rst_n partway into a ring_clk cycle.
  task automatic ring_reset(input int periods);
    @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * real'(random32() % 1000) / 1000.0));
    ring_reset_fall_now();
    #(real'(periods) * ring_period_ns);
    ring_reset_rise_now();
  endtask

  // ---------------------------------------------------------------------
  // monitor
  // ---------------------------------------------------------------------

  always @(posedge ring_clk) begin
    real now;
    now = $realtime;
    ring_cycle++;

    // reset windows
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 4)
        ring_closed = 1'b1;
    end
    else begin
      ring_high_edges++;
      ring_low_edges = 0;
      if (ring_closed && ring_high_edges >= 6) begin
        ring_closed = 1'b0;
        ring_armed = 1'b1;
      end
    end
    if (ring_closed && ring_out_valid)
      fail($sformatf("ring_out_valid high while the ring logic is in reset (%0d edges after ring_rst_n %s)",
                     ring_rst_n ? ring_high_edges : ring_low_edges, ring_rst_n ? "rose" : "fell"));

    ring_input(now);
    ring_output(now);
  end

  function automatic void ring_input(input real now);
    frame_t frame;
    int id;
    int index;
    int slot;
    if (!ring_in_valid) begin
      if (ring_current >= 0)
        frames[ring_current].ended = 1'b1;
      return;
    end
    if (ring_side_header) begin
      frame_t fresh;
      if (ring_current >= 0)
        if (!frames[ring_current].ended)
          fail("bench started a ring frame inside another");
      id = ring_side_id;
      fresh.needed = 1 + payload_words(ring_in_data[3:0]);
      fresh.arrived = 0;
      fresh.ended = 1'b0;
      fresh.arrival_time = now;
      fresh.last_time = now;
      fresh.arrival_ring = ring_cycle;
      fresh.last_ring = ring_cycle;
      for (int k = 0; k < 5; k++) begin
        fresh.words[k] = '0;
        fresh.requirement[k] = 0;
        fresh.seen[k] = 1'b0;
        fresh.out_words[k] = '0;
      end
      fresh.resolved_count = 0;
      fresh.executes = 1'b0;
      fresh.status = -1;
      fresh.finished = 1'b0;
      fresh.expect_kind = PASS_UNCHANGED;
      fresh.expect_slot = -1;
      fresh.window_start = 0.0;
      fresh.window_stop = 0.0;
      fresh.expect_low = 0;
      fresh.expect_high = 0;
      frames[id] = fresh;
      ring_current = id;
    end
    else begin
      if (ring_current < 0) begin
        fail("bench sent a ring payload word outside a frame");
        return;
      end
      if (frames[ring_current].ended) begin
        fail("bench sent a ring payload word outside a frame");
        return;
      end
      id = ring_current;
    end
    frame = frames[id];
    index = frame.arrived;
    frame.words[index] = ring_in_data;
    frame.arrived++;
    frame.last_time = now;
    frame.last_ring = ring_cycle;
    if (frame.arrived == frame.needed)
      frame.ended = 1'b1;

    // Words taken in reset must never come out, and words in the first cycles after the
    // release may or may not be taken.
    if (!ring_rst_n)
      frame.requirement[index] = 0;
    else if (ring_high_edges >= 6)
      frame.requirement[index] = 2;
    else
      frame.requirement[index] = 1;
    frames[id] = frame;
    slot = int'((ring_cycle + 6) % 16);
    if (ring_slot_cycle[slot] > ring_cycle)
      fail("bench ring expectation overrun");
    ring_slot_cycle[slot] = ring_cycle + 6;
    ring_slot_frame[slot] = id;
    ring_slot_word[slot] = index;
  endfunction

  function automatic void ring_output(input real now);
    frame_t frame;
    int slot;
    bit expected;
    int id;
    int index;
    int requirement;
    longint arrival;
    slot = int'(ring_cycle % 16);
    expected = ring_slot_cycle[slot] == ring_cycle;
    id = -1;
    index = 0;
    requirement = 0;
    arrival = 0;
    if (expected) begin
      id = ring_slot_frame[slot];
      index = ring_slot_word[slot];
      requirement = frames[id].requirement[index];
      arrival = frames[id].arrival_ring + index;
      if (requirement == 1 && ring_open_arrival >= 0 && arrival > ring_open_arrival)
        requirement = 2;
      if (requirement == 3)
        requirement = 4;
    end
    if (ring_out_valid && ring_armed) begin
      if (!expected || requirement == 0) begin
        fail($sformatf("ring word %h left the node with no word taken six cycles before", ring_out_data));
      end
      else begin
        if (requirement == 1 && ring_open_arrival < 0)
          ring_open_arrival = arrival;
        frame = frames[id];
        frame.seen[index] = 1'b1;
        frame.out_words[index] = ring_out_data;
        frames[id] = frame;
        if (index == 0)
          ring_header_out(id, ring_out_data, now);
      end
    end
    else if (expected && requirement == 2) begin
      fail($sformatf("word %0d of ring frame %0d (%s) was not forwarded", index, id, command_name(frames[id].words[0][3:0])));
    end
    if (expected) begin
      ring_slot_cycle[slot] = -1;
      frames[id].resolved_count++;
      if (frames[id].resolved_count == frames[id].arrived && frames[id].ended)
        ring_frame_done(id, now);
    end
  endfunction

  // ---------------------------------------------------------------------
  // header rules
  // ---------------------------------------------------------------------

  function automatic void ring_header_out(input int id, input logic [31:0] word, input real now);
    logic [31:0] header;
    logic [3:0] command;
    int hops;
    bit short_frame;
    header = frames[id].words[0];
    command = header[3:0];
    hops = int'(header[15:8]);
    short_frame = frames[id].arrived < frames[id].needed;
    checks++;
    if (short_frame || hops == 0) begin
      if (word != header)
        fail($sformatf("ring header %h of a %s frame left as %h, not unchanged",
                       header, short_frame ? "short" : "zero-hop", word));
      return;
    end
    if (hops > 1) begin
      logic [31:0] passed;
      passed = header;
      passed[15:8] = 8'(hops - 1);
      if (word != passed)
        fail($sformatf("ring header %h for a later node left as %h, expected %h", header, word, passed));
      return;
    end

    // executed at this node
    frames[id].executes = 1'b1;
    frames[id].status = int'(word[7:4]);
    if (word[31:16] != header[31:16] || word[15:8] != 8'd0 || word[3:0] != command)
      fail($sformatf("executed ring header %h left as %h: only hops and status may change", header, word));
    case (command)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5: table_command_status(id, int'(word[7:4]));
      4'd6: fetch_status(id, int'(word[7:4]), now);
      4'd7: begin
        int low;
        int high;
        low = 0;
        high = 0;
        foreach (refused_ring[k]) begin
          if (refused_ring[k] < frames[id].arrival_ring)
            high++;
          if (refused_ring[k] < frames[id].arrival_ring - 2)
            low++;
        end
        frames[id].expect_kind = EXPECT_REFUSED;
        frames[id].expect_low = low;
        frames[id].expect_high = high;
      end
      default: ;
    endcase
  endfunction

  function automatic void table_command_status(input int id, input int status);
    real at;
    bit required_reset;
    bit reset_possible;
    bit busy_possible;
    int allowed;
    at = frames[id].arrival_time;
    required_reset = main_reset_held(at);
    // The node may decide any time before the header leaves, so a reset that starts while the
    // frame is still inside the node may refuse it.
    reset_possible = main_reset_overlaps(at, at + 6.0 * ring_period_ns, release_slack_ns);
    busy_possible = accepted_valid && (frames[id].arrival_ring - accepted_last_ring < 5 ||
                    main_reset_overlaps(accepted_header_time - 60.0, at, release_slack_ns));
    if (required_reset) begin
      allowed = 1 << 3;
    end
    else begin
      allowed = 1 << 1;
      if (busy_possible)
        allowed |= 1 << 2;
      if (reset_possible)
        allowed |= 1 << 3;
    end
    if (status > 15 || !allowed[status])
      fail($sformatf("%s to %0d got status %0d; allowed %b (busy %0d, reset %0d, held %0d, %0d cycles after the last accepted word)",
                     command_name(frames[id].words[0][3:0]), frames[id].words[0][25:16], status, allowed[3:0],
                     busy_possible, reset_possible, required_reset, frames[id].arrival_ring - accepted_last_ring));
    if (status == 1)
      accept_command(id);
    else if (status == 2 || status == 3) begin
      refused_ring.push_back(frames[id].arrival_ring);
    end
  endfunction

  function automatic void accept_command(input int id);
    logic [31:0] header;
    logic [127:0] payload;
    real earliest;
    real latest;
    bit maybe;
    int slot;
    header = frames[id].words[0];
    payload = {frames[id].words[4], frames[id].words[3], frames[id].words[2], frames[id].words[1]};
    earliest = frames[id].last_time;
    latest = frames[id].arrival_time + 8.0 * ring_period_ns + 1.0;
    maybe = main_reset_overlaps(frames[id].arrival_time - 60.0, latest, 0.0);
    foreach (ring_fall[k])
      if (ring_fall[k] >= frames[id].arrival_time && ring_fall[k] <= latest)
        maybe = 1'b1;
    accepted_valid = 1'b1;
    accepted_command = int'(header[3:0]);
    accepted_address = int'(header[25:16]);
    accepted_header_time = frames[id].arrival_time;
    accepted_last_time = frames[id].last_time;
    accepted_last_ring = frames[id].last_ring;
    accepted_slot = -1;
    accepted_uid = 0;
    accepted_event = -1;
    case (header[3:0])
      4'd1: begin
        slot = accepted_address;
        accepted_slot = slot;
        accepted_uid = add_version(slot, payload, earliest, latest, maybe, 1'b0);
        if (maybe)
          needs_resolve[slot] = 1'b1;
        prune_versions(slot, oldest_access());
      end
      4'd3: begin
        slot = BENCH_BASE + (accepted_address % 128);
        accepted_slot = slot;
        accepted_uid = add_version(slot, {64'd0, payload[63:0]}, earliest, latest, maybe, 1'b0);
        if (maybe)
          needs_resolve[slot] = 1'b1;
        accepted_event = count_event(8, earliest, maybe ? NEVER : latest + counter_lag_ns, 1'b0);
        if (maybe)
          event_maybe(accepted_event);

        // Ticks of this benchmark that are still open are cancelled, or wrote before the ring did.
        foreach (ticks_open[k])
          if (ticks_open[k].slot == slot) begin
            if (ticks_open[k].success)
              set_version_maybe(ticks_open[k].uid, latest);
            event_maybe(ticks_open[k].event_id);
            void'(count_maybe(6, earliest));
            needs_resolve[slot] = 1'b1;
          end
        prune_versions(slot, oldest_access());
      end
      default: ;
    endcase
  endfunction

  function automatic void fetch_status(input int id, input int status, input real now);
    int allowed;
    bit reset_hit;
    longint gap;
    reset_hit = 1'b0;
    gap = 0;
    if (!accepted_valid) begin
      allowed = 1 << 8;
    end
    else begin
      gap = frames[id].arrival_ring - accepted_last_ring;
      reset_hit = main_reset_overlaps(accepted_header_time - 60.0, frames[id].arrival_time, 0.0);
      allowed = 1 << 10;
      if (gap < 5 || reset_hit)
        allowed |= 1 << 9;
      if (reset_hit)
        allowed |= 1 << 11;
    end
    if (status > 15 || !allowed[status])
      fail($sformatf("fetch read status %0d; allowed %b (last accepted %s, %0d cycles before, main reset in between %0d)",
                     status, allowed[11:8], accepted_valid ? command_name(4'(accepted_command)) : "nothing", gap, reset_hit));
    frames[id].expect_kind = EXPECT_ZERO;
    if (status != 10 || !accepted_valid)
      return;

    // the command executed
    frames[id].window_start = accepted_header_time;
    frames[id].window_stop = accepted_header_time + 8.0 * ring_period_ns + 1.0;
    case (accepted_command)
      1, 3: begin
        set_version_done(accepted_uid, now);
        event_done(accepted_event, now);
      end
      2: begin
        frames[id].expect_kind = EXPECT_TERMS;
        frames[id].expect_slot = accepted_address;
      end
      4: begin
        frames[id].expect_kind = EXPECT_BENCH;
        frames[id].expect_slot = BENCH_BASE + (accepted_address % 128);
      end
      5: begin
        frames[id].expect_kind = EXPECT_COUNTER;
        frames[id].expect_slot = accepted_address;
        if (accepted_address <= 8) begin
          frames[id].expect_low = count_lower(accepted_address, accepted_header_time);
          frames[id].expect_high = count_upper(accepted_address, frames[id].window_stop);
        end
        else begin
          frames[id].expect_low = 0;
          frames[id].expect_high = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // payload rules
  // ---------------------------------------------------------------------

  function automatic void ring_frame_done(input int id, input real now);
    logic [127:0] payload;
    int slot;
    frames[id].finished = 1'b1;
    if (!frames[id].seen[0]) begin
      if (frames[id].requirement[0] == 3)
        frame_cut_off(id);
      return;
    end
    for (int k = 1; k < frames[id].arrived; k++)
      if (!frames[id].seen[k])
        return;
    payload = {frames[id].out_words[4], frames[id].out_words[3], frames[id].out_words[2], frames[id].out_words[1]};
    checks++;
    if (!frames[id].executes || frames[id].expect_kind == PASS_UNCHANGED) begin
      for (int k = 1; k < frames[id].arrived; k++)
        if (frames[id].out_words[k] != frames[id].words[k])
          fail($sformatf("payload word %0d of a %s frame changed from %h to %h", k,
                         command_name(frames[id].words[0][3:0]), frames[id].words[k], frames[id].out_words[k]));
      return;
    end
    slot = frames[id].expect_slot;
    case (frames[id].expect_kind)
      EXPECT_ZERO: begin
        if (payload != '0)
          fail($sformatf("fetch with status %0d returned payload %h, not zero", frames[id].status, payload));
      end
      EXPECT_TERMS, EXPECT_BENCH: begin
        bit matched;
        int matched_uid;
        logic [127:0] latest_value;
        matched = 1'b0;
        latest_value = '0;
        if (!known(slot))
          return;
        foreach (version_store[uid]) begin
          if (version_store[uid].slot != slot || !version_candidate(uid, frames[id].window_start, frames[id].window_stop))
            continue;
          latest_value = version_store[uid].value;
          if (version_store[uid].value == payload && !matched) begin
            matched = 1'b1;
            matched_uid = uid;
          end
        end
        if (matched)
          version_seen(matched_uid, frames[id].window_start, frames[id].window_stop);
        if (!matched)
          fail($sformatf("%s %0d read %h, expected %h", slot >= BENCH_BASE ? "benchmark" : "terms",
                         slot >= BENCH_BASE ? slot - BENCH_BASE : slot, payload, latest_value));
      end
      EXPECT_COUNTER: begin
        if (payload[127:32] != '0 || longint'(payload[31:0]) < frames[id].expect_low || longint'(payload[31:0]) > frames[id].expect_high)
          fail($sformatf("counter %0d read %0d (payload %h), expected %0d to %0d for a read whose last word arrived at %.1f ns; the bench's count reached %0d at %.1f ns",
                         frames[id].expect_slot, payload[31:0], payload, frames[id].expect_low, frames[id].expect_high,
                         frames[id].window_start, payload[31:0], count_reached(frames[id].expect_slot, longint'(payload[31:0]))));
      end
      EXPECT_REFUSED: begin
        if (longint'(frames[id].out_words[1]) < frames[id].expect_low || longint'(frames[id].out_words[1]) > frames[id].expect_high)
          fail($sformatf("ring counter read %0d refused commands, expected %0d to %0d", frames[id].out_words[1],
                         frames[id].expect_low, frames[id].expect_high));
      end
      default: ;
    endcase
  endfunction

  // A write cut off by a ring reset may have been accepted, and then it may complete.
  function automatic void frame_cut_off(input int id);
    logic [31:0] header;
    logic [127:0] payload;
    int slot;
    real latest;
    header = frames[id].words[0];
    if (header[15:8] != 8'd1 || frames[id].arrived < frames[id].needed)
      return;
    payload = {frames[id].words[4], frames[id].words[3], frames[id].words[2], frames[id].words[1]};
    latest = frames[id].arrival_time + 8.0 * ring_period_ns + 1.0;
    if (header[3:0] == 4'd1) begin
      slot = int'(header[25:16]);
      void'(add_version(slot, payload, frames[id].last_time, latest, 1'b1, 1'b0));
      needs_resolve[slot] = 1'b1;
    end
    else if (header[3:0] == 4'd3) begin
      slot = BENCH_BASE + int'(header[25:16]) % 128;
      void'(add_version(slot, {64'd0, payload[63:0]}, frames[id].last_time, latest, 1'b1, 1'b0));
      needs_resolve[slot] = 1'b1;
      void'(count_maybe(8, frames[id].last_time));
    end
  endfunction


  // ---------------------------------------------------------------------
  // driver
  // ---------------------------------------------------------------------

  task automatic ring_acquire();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Ring inputs change on the falling edge, half a cycle away from the edge that samples them.
  task automatic ring_word(input logic [31:0] word, input bit header, output int id);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    ring_side_header = header;
    id = -1;
    if (header) begin
      id = ring_frames_driven;
      ring_frames_driven++;
      ring_side_id = id;
    end
  endtask

  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = random32();
      ring_side_header = 1'b0;
    end
  endtask

  task automatic ring_put_frame(input logic [31:0] header, input logic [127:0] payload, input int words, output int id);
    int unused;
    ring_word(header, 1'b1, id);
    for (int k = 1; k < words; k++)
      ring_word(payload[32 * (k - 1) +: 32], 1'b0, unused);
  endtask

  function automatic bit frame_finished(input int id);
    if (!frames.exists(id))
      return 1'b0;
    return frames[id].finished;
  endfunction

  task automatic ring_wait(input int id);
    while (!frame_finished(id))
      @(posedge ring_clk);
  endtask

  function automatic logic [127:0] frame_payload(input int id);
    return {frames[id].out_words[4], frames[id].out_words[3], frames[id].out_words[2], frames[id].out_words[1]};
  endfunction

  // one command, then a fetch whose header arrives five cycles after the command's last word
  task automatic ring_transact(input int command, input int address, input logic [127:0] payload,
                               output int command_status, output int fetch_status, output logic [127:0] response);
    int command_id;
    int fetch_id;
    ring_acquire();
    ring_put_frame(header_word(command, 1, address), payload, 1 + payload_words(4'(command)), command_id);
    ring_idle(4);
    ring_put_frame(header_word(6, 1, 0), '0, 5, fetch_id);
    ring_idle(1);
    ring_release();
    ring_wait(fetch_id);
    command_status = frames[command_id].status;
    fetch_status = frames[fetch_id].status;
    response = frame_payload(fetch_id);
  endtask

  task automatic ring_fetch(output int status, output logic [127:0] response);
    int id;
    ring_acquire();
    ring_put_frame(header_word(6, 1, 0), '0, 5, id);
    ring_idle(1);
    ring_release();
    ring_wait(id);
    status = frames[id].status;
    response = frame_payload(id);
  endtask

  // a command that must be accepted and done
  task automatic ring_expect_done(input int command, input int address, input logic [127:0] payload,
                                  output logic [127:0] response);
    int command_status;
    int fetch_status;
    ring_transact(command, address, payload, command_status, fetch_status, response);
    check(command_status == 1 && fetch_status == 10,
          $sformatf("%s to %0d: status %0d, then fetch %0d; expected accepted and done", command_name(4'(command)),
                    address, command_status, fetch_status));
  endtask

  task automatic write_terms(input int index, input logic [127:0] value);
    logic [127:0] response;
    ring_expect_done(1, index, value, response);
  endtask

  task automatic write_bench(input int index, input logic [63:0] value);
    logic [127:0] response;
    ring_expect_done(3, index, {64'd0, value}, response);
  endtask

  task automatic read_terms(input int index, output logic [127:0] value);
    ring_expect_done(2, index, '0, value);
  endtask

  task automatic read_bench(input int index, output logic [63:0] value);
    logic [127:0] response;
    ring_expect_done(4, index, '0, response);
    value = response[63:0];
  endtask

  task automatic read_counter(input int index, output longint value);
    logic [127:0] response;
    ring_expect_done(5, index, '0, response);
    value = longint'(response[31:0]);
  endtask

  task automatic read_refused(output longint value);
    int id;
    ring_acquire();
    ring_put_frame(header_word(7, 1, 0), '0, 2, id);
    ring_idle(1);
    ring_release();
    ring_wait(id);
    value = longint'(frames[id].out_words[1]);
  endtask

  // Terms writes go out every 10 cycles, which the node must never refuse.
  task automatic load_terms(input int indices [$], input logic [127:0] values [$]);
    int id;
    int status;
    logic [127:0] response;
    ring_acquire();
    foreach (indices[k]) begin
      ring_put_frame(header_word(1, 1, indices[k]), values[k], 5, id);
      ring_idle(5);
    end
    ring_release();
    ring_fetch(status, response);
    check(status == 10, $sformatf("fetch after a terms load read status %0d", status));
  endtask

  // Benchmark writes go out every 8 cycles.
  task automatic load_bench(input int indices [$], input logic [63:0] values [$]);
    int id;
    int status;
    logic [127:0] response;
    ring_acquire();
    foreach (indices[k]) begin
      ring_put_frame(header_word(3, 1, indices[k]), {64'd0, values[k]}, 3, id);
      ring_idle(5);
    end
    ring_release();
    ring_fetch(status, response);
    check(status == 10, $sformatf("fetch after a benchmark load read status %0d", status));
  endtask
