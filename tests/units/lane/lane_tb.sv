// Pricing lane testbench

module lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  logic        clk;
  logic        reset;
  logic        load_ready;
  logic [1:0]  load_slot;
  logic        load_valid;
  logic        load_request;
  logic [4:0]  load_id;
  logic [31:0] load_mult;
  logic [7:0]  load_steps;
  logic [41:0] load_first;
  logic [47:0] load_coef;
  logic [39:0] load_dec;
  logic        load_scaled;
  logic [31:0] load_tail_mult;
  logic [39:0] load_interest;
  logic        result_valid;
  logic        result_request;
  logic [4:0]  result_id;
  logic [40:0] result_value;
  logic        result_overflow;

  pricing_lane dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .load_ready      (load_ready),
    .load_slot       (load_slot),
    .load_valid      (load_valid),
    .load_request    (load_request),
    .load_id         (load_id),
    .load_mult       (load_mult),
    .load_steps      (load_steps),
    .load_first      (load_first),
    .load_coef       (load_coef),
    .load_dec        (load_dec),
    .load_scaled     (load_scaled),
    .load_tail_mult  (load_tail_mult),
    .load_interest   (load_interest),
    .result_valid    (result_valid),
    .result_request  (result_request),
    .result_id       (result_id),
    .result_value    (result_value),
    .result_overflow (result_overflow)
  );

  typedef struct {
    logic        request;
    logic [4:0]  id;
    logic [31:0] mult;
    logic [7:0]  steps;
    logic [41:0] first;
    logic [47:0] coef;
    logic [39:0] dec;
    logic        scaled;
    logic [31:0] tail_mult;
    logic [39:0] interest;
    logic [40:0] value;
    logic        overflow;
  } context_t;

  typedef struct {
    context_t item;
    longint   due;
    int       slot;
  } expected_t;

  expected_t expected[$];
  context_t  offers[$];
  longint    free_at[4];
  longint    cycle;
  longint    reset_cycle;
  longint    checked;
  longint    saturated;
  longint    negative;
  longint    empty_passes;
  longint    scaled_passes;
  longint    loads;
  longint    first_load;
  longint    last_result;
  bit        mark_load;
  int        errors;
  bit        offer_garbage;
  bit        hold_offers;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count an error and show the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= 12) $display("lane: cycle %0d: %s", cycle, message);
  endtask

  // Check the slot rotation, load_ready and each result in the cycle that it is due, then drive
  // the load port: the next context when the lane is ready, and junk when it is not
  always @(negedge clk) begin
    int index;
    context_t offer;
    if (!reset && cycle > reset_cycle) begin
      if (load_slot != 2'(cycle - reset_cycle)) begin
        fail($sformatf("load_slot is %0d", load_slot));
      end
      if (load_ready != (free_at[load_slot] <= cycle)) begin
        fail($sformatf("load_ready is %b for slot %0d", load_ready, load_slot));
      end

      index = -1;
      foreach (expected[item]) begin
        if (expected[item].due == cycle) index = item;
      end
      if (index >= 0) begin
        if (!result_valid) begin
          fail($sformatf("missing result of id %0d from slot %0d", expected[index].item.id, expected[index].slot));
        end
        else if (result_request !== expected[index].item.request || result_id !== expected[index].item.id
                 || result_value !== expected[index].item.value
                 || result_overflow !== expected[index].item.overflow) begin
          fail($sformatf("result request %b id %0d value %h overflow %b, expected %b %0d %h %b",
                         result_request, result_id, result_value, result_overflow,
                         expected[index].item.request, expected[index].item.id,
                         expected[index].item.value, expected[index].item.overflow));
        end
        checked++;
        last_result = cycle;
        if (expected[index].item.overflow) saturated++;
        if (expected[index].item.request && expected[index].item.value[40]) negative++;
        expected.delete(index);
      end
      else if (result_valid) begin
        fail("unexpected result");
      end
    end

    load_valid = 1'b0;
    if (!reset && cycle > reset_cycle && load_ready && offers.size() > 0 && !hold_offers) begin
      offer = offers.pop_front();
      load_valid = 1'b1;
      load_request = offer.request;
      load_id = offer.id;
      load_mult = offer.mult;
      load_steps = offer.steps;
      load_first = offer.first;
      load_coef = offer.coef;
      load_dec = offer.dec;
      load_scaled = offer.scaled;
      load_tail_mult = offer.tail_mult;
      load_interest = offer.interest;
      expected.push_back('{item: offer, due: cycle + 4 * (int'(offer.steps) + (offer.request ? 3 : 1)) + 1,
                           slot: int'(load_slot)});
      free_at[load_slot] = cycle + 4 * (int'(offer.steps) + (offer.request ? 3 : 1));
      if (mark_load) first_load = cycle;
      mark_load = 1'b0;
      loads++;
      if (!offer.request && offer.steps == 0) empty_passes++;
      if (!offer.request && offer.scaled && offer.dec != 0) scaled_passes++;
    end
    else if (offer_garbage && $urandom_range(1, 0) == 1) begin
      load_valid = !load_ready;
      load_request = 1'($urandom);
      load_id = 5'($urandom);
      load_mult = $urandom;
      load_steps = 8'($urandom);
      load_first = {10'($urandom), $urandom};
      load_coef = {16'($urandom), $urandom};
      load_dec = {8'($urandom), $urandom};
      load_scaled = 1'($urandom);
      load_tail_mult = $urandom;
      load_interest = {8'($urandom), $urandom};
    end
  end

  // Make a request context, priced as the model prices a request after its factors
  function automatic context_t request_context(input logic [31:0] mult, input logic [7:0] steps,
                                               input logic [39:0] coupon, input logic [31:0] tail_mult,
                                               input logic [39:0] interest);
    context_t item;
    logic [39:0] horner;
    logic [39:0] dirty;
    logic [127:0] product;
    logic sat;
    item.request = 1'b1;
    item.id = 5'($urandom);
    item.mult = mult;
    item.steps = steps;
    item.first = {2'd0, coupon} + {2'd0, REDEMPTION};
    item.coef = {8'd0, coupon};
    item.dec = '0;
    item.scaled = 1'b0;
    item.tail_mult = tail_mult;
    item.interest = interest;
    lane_pass(mult, steps, item.first, item.coef, item.dec, item.scaled, horner, item.overflow);
    product = {88'd0, horner} * {96'd0, tail_mult};
    dirty = sat40(wide_t'(rne_unsigned(product, 32)), sat);
    item.overflow = item.overflow | sat;
    item.value = 41'($signed({1'b0, dirty}) - $signed({1'b0, interest}));
    return item;
  endfunction

  // Make a request context from a queued record through the model's request pricing
  function automatic bit record_context(output context_t item);
    logic [127:0] record;
    logic signed [35:0] rate;
    logic [8:0] length;
    logic [7:0] periods;
    logic [1:0] frequency;
    quote_fields_t quote;
    request_trace_t trace;
    frequency = 2'($urandom);
    length = 9'(365 / frequency_of(frequency)) + 9'($urandom_range(1, 0));
    periods = $urandom_range(3, 0) == 0 ? 8'($urandom_range(255, 1)) : 8'($urandom_range(64, 1));
    if ($urandom_range(1, 0) == 1) periods = 8'd20;
    rate = 36'($urandom_range(32'h3333_3333, 32'h0010_0000));
    record = '0;
    record[48:13] = rate;
    record[79:56] = 24'($urandom_range(15 << 16, 0));
    record[81:80] = frequency;
    record[89:82] = periods;
    record[98:90] = 9'($urandom_range(int'(length) - 1, 0));
    record[126:99] = period_reciprocal(length);
    price_record(record, '0, quote, trace);
    if (quote.status != PRICED && quote.status != PRICE_RANGE) return 1'b0;
    item.request = 1'b1;
    item.id = 5'($urandom);
    item.mult = trace.discount;
    item.steps = periods;
    item.first = {2'd0, trace.coupon} + {2'd0, REDEMPTION};
    item.coef = {8'd0, trace.coupon};
    item.dec = '0;
    item.scaled = 1'b0;
    item.tail_mult = trace.first_discount;
    item.interest = trace.interest;
    item.value = trace.clean;
    item.overflow = trace.overflow;
    return 1'b1;
  endfunction

  // Make a pass context, with the result of the model's lane pass
  function automatic context_t pass_context(input logic [31:0] mult, input logic [7:0] steps,
                                            input logic [41:0] first, input logic [47:0] coef,
                                            input logic [39:0] dec, input logic scaled);
    context_t item;
    logic [39:0] acc;
    item.request = 1'b0;
    item.id = 5'($urandom);
    item.mult = mult;
    item.steps = steps;
    item.first = first;
    item.coef = coef;
    item.dec = dec;
    item.scaled = scaled;
    item.tail_mult = $urandom;
    item.interest = {8'($urandom), $urandom};
    lane_pass(mult, steps, first, coef, dec, scaled, acc, item.overflow);
    item.value = {1'b0, acc};
    return item;
  endfunction

  // Make a derivative pass as the solver forms it for N periods
  function automatic context_t slope_context(input logic [31:0] mult, input logic [7:0] periods,
                                             input logic [39:0] coupon, input bit high);
    logic [7:0] half;
    logic [7:0] steps;
    logic [127:0] extra;
    logic [127:0] first;
    logic [127:0] coef;
    half = 8'((int'(periods) + 1) / 2);
    if (!high) begin
      steps = periods - 8'd1 < half ? periods - 8'd1 : half;
      extra = periods == 8'd2 ? {88'd0, REDEMPTION} : '0;
      first = rne_unsigned(128'(steps) * 128'(coupon) + extra, 12);
      coef = 128'(steps) * 128'(coupon) - 128'(coupon);
    end
    else begin
      steps = periods - 8'd1 > half ? periods - 8'd1 - half : 8'd0;
      first = rne_unsigned(128'(periods - 8'd1) * (128'(coupon) + 128'(REDEMPTION)), 12);
      coef = 128'(periods - 8'd2) * 128'(coupon);
    end
    return pass_context(mult, steps, first[41:0], coef[47:0], coupon, 1'b1);
  endfunction

  // Draw a discount factor near one
  function automatic logic [31:0] random_factor();
    return $urandom_range(32'hFFFF_FFFF, 32'hE000_0000);
  endfunction

  // Wait until every offer is loaded and every result is in
  task automatic wait_idle();
    longint limit;
    limit = cycle + 200000;
    while ((offers.size() > 0 || expected.size() > 0) && cycle < limit) begin
      @(negedge clk);
    end
    if (offers.size() > 0 || expected.size() > 0) begin
      fail($sformatf("%0d offers and %0d results left", offers.size(), expected.size()));
      offers.delete();
      expected.delete();
    end
    @(negedge clk);
  endtask

  // Reset the lane and forget what was in flight
  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    offers.delete();
    expected.delete();
    repeat (3) @(negedge clk);
    reset = 1'b0;
    reset_cycle = cycle;
    foreach (free_at[slot]) free_at[slot] = cycle + 1;
  endtask

  initial begin
    context_t item;
    logic [39:0] coupon;
    logic [7:0] periods;
    longint start_checked;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    reset_cycle = 0;
    checked = 0;
    saturated = 0;
    negative = 0;
    empty_passes = 0;
    scaled_passes = 0;
    loads = 0;
    first_load = 0;
    last_result = 0;
    mark_load = 1'b0;
    errors = 0;
    offer_garbage = 1'b0;
    hold_offers = 1'b0;
    load_valid = 1'b0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    apply_reset();
    $display("lane: seed %0d", seed);

    $display("lane: four 20-coupon requests loaded back to back");
    while (offers.size() < 4) begin
      if (record_context(item) && item.steps == 20) offers.push_back(item);
    end
    wait_idle();
    if (checked != 4) fail("four requests did not give four results");

    $display("lane: four passes loaded back to back");
    for (int slot = 0; slot < 4; slot++) begin
      offers.push_back(pass_context(random_factor(), 8'(slot * 7), {2'd0, 40'($urandom)}, 48'($urandom), '0, 1'b0));
    end
    wait_idle();

    $display("lane: 20-coupon requests at full rate");
    for (int count = 0; count < 120; count++) begin
      while (!record_context(item) || item.steps != 20) begin
      end
      offers.push_back(item);
    end
    start_checked = checked;
    mark_load = 1'b1;
    wait_idle();
    // Each slot takes 30 requests of 92 cycles, the last slot loads 3 cycles after the first, and a
    // result leaves one cycle after its hand-off.
    $display("lane: %0d requests of 23 steps, first load to last result in %0d cycles",
             checked - start_checked, last_result - first_load);
    if (last_result - first_load != 30 * 92 + 3 + 1) fail("requests did not run at full rate");

    $display("lane: requests from queued records, random lengths, junk offers while not ready");
    offer_garbage = 1'b1;
    for (int count = 0; count < 300; count++) begin
      while (!record_context(item)) begin
      end
      offers.push_back(item);
    end
    wait_idle();

    $display("lane: saturating and negative requests");
    for (int count = 0; count < 200; count++) begin
      coupon = {8'($urandom), $urandom};
      periods = 8'($urandom_range(40, 1));
      case (count % 4)
        0: offers.push_back(request_context(random_factor(), periods, coupon, random_factor(), {8'($urandom), $urandom}));
        1: offers.push_back(request_context(32'hFFFF_FFFF, 8'd255, 40'h10_0000_0000, 32'hFFFF_FFFF, '0));
        2: offers.push_back(request_context(random_factor(), periods, coupon >> 12, random_factor(), 40'hFF_FFFF_FFFF - 40'($urandom)));
        default: offers.push_back(request_context($urandom, 8'($urandom_range(3, 1)), coupon >> 8, $urandom, {8'($urandom), $urandom}));
      endcase
    end
    wait_idle();

    $display("lane: passes of 0 to 255 steps, scaled with decrement, and saturating");
    for (int count = 0; count < 300; count++) begin
      case (count % 6)
        0: offers.push_back(pass_context($urandom, 8'd0, {10'($urandom), $urandom}, {16'($urandom), $urandom}, '0, 1'b0));
        1: offers.push_back(pass_context(random_factor(), 8'($urandom_range(64, 1)), {2'd0, 40'($urandom)},
                                         {8'd0, 40'($urandom)}, '0, 1'b0));
        2: offers.push_back(pass_context(random_factor(), 8'($urandom), {10'($urandom), $urandom},
                                         {2'd0, 14'($urandom), $urandom}, {10'd0, 30'($urandom)}, 1'b1));
        3: offers.push_back(slope_context(random_factor(), 8'($urandom_range(64, 1)), 40'($urandom_range(32'hFFFF_FFFF, 0)) << 3, 1'b0));
        4: offers.push_back(slope_context(random_factor(), 8'($urandom_range(64, 1)), 40'($urandom_range(32'hFFFF_FFFF, 0)) << 3, 1'b1));
        default: offers.push_back(pass_context(32'hFFFF_FFFF, 8'($urandom_range(255, 1)), 42'h3FF_FFFF_FFFF,
                                               48'($signed(-48'sd1) <<< $urandom_range(40, 30)), {8'($urandom), $urandom} >> 2,
                                               1'($urandom)));
      endcase
    end
    wait_idle();

    $display("lane: mixed requests and passes with gaps in the offers");
    for (int count = 0; count < 400; count++) begin
      if ($urandom_range(1, 0) == 1) begin
        while (!record_context(item)) begin
        end
      end
      else begin
        item = pass_context(random_factor(), 8'($urandom_range(70, 0)), {2'd0, 40'($urandom)},
                            {4'd0, 12'($urandom), $urandom}, {8'd0, 32'($urandom)}, 1'($urandom));
      end
      offers.push_back(item);
    end
    fork
      begin
        while (offers.size() > 0) begin
          @(negedge clk);
          hold_offers = $urandom_range(3, 0) == 0;
        end
        hold_offers = 1'b0;
      end
    join_none
    wait_idle();

    $display("lane: reset with every slot busy");
    for (int count = 0; count < 4; count++) begin
      while (!record_context(item)) begin
      end
      offers.push_back(item);
    end
    repeat (30) @(negedge clk);
    apply_reset();
    repeat (300) @(negedge clk);
    offers.push_back(pass_context(random_factor(), 8'd3, 42'd5, 48'd7, '0, 1'b0));
    wait_idle();

    $display("lane: %0d results checked (%0d overflowed, %0d negative requests, %0d empty passes, %0d scaled passes), %0d errors",
             checked, saturated, negative, empty_passes, scaled_passes, errors);
    if (errors == 0 && checked > 0 && saturated > 0 && negative > 0 && empty_passes > 0 && scaled_passes > 0) begin
      $display("lane: PASS");
    end
    else begin
      $display("lane: FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("lane: FAIL, watchdog");
    $finish;
  end

endmodule
