// Reference model testbench

module model_tb;
  import pricing_model::*;

  int passed = 0;
  int failed = 0;

  // Record one check
  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Conversions between raw values and reals
  function automatic real fixed(input logic signed [63:0] value, input int fraction);
    return real'(value) / power_of(2.0, fraction);
  endfunction

  function automatic logic signed [35:0] rate_of(input real rate);
    return 36'(longint'(rate * (power_of(2.0, 32))));
  endfunction

  function automatic logic [23:0] coupon_of(input real coupon);
    return 24'(longint'(coupon * (power_of(2.0, 16))));
  endfunction

  function automatic logic [31:0] price_of(input real price);
    return 32'(longint'(price * (power_of(2.0, 24))));
  endfunction

  function automatic real power_of(input real base, input int exponent);
    real result;
    result = 1.0;
    for (int count = 0; count < (exponent < 0 ? -exponent : exponent); count++)
      result = result * base;
    return exponent < 0 ? 1.0 / result : result;
  endfunction

  function automatic real abs_real(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Closed-form dirty price, simple interest over the first period
  function automatic real closed_dirty(input real rate, input int frequency, input real coupon, input int periods, input real fraction);
    real per_period;
    real factor;
    real annuity;
    per_period = coupon / frequency;
    factor = 1.0 / (1.0 + rate / frequency);
    annuity = (1.0 - power_of(factor, periods)) / (1.0 - factor);
    return (per_period * annuity + 100.0 * power_of(factor, periods - 1)) / (1.0 + (1.0 - fraction) * rate / frequency);
  endfunction

  // Error bound of a model price against the closed form. The discount
  // factors carry a relative error below 2^-30 (2^-31 from the mantissa
  // truncation in recip, 2^-34 from recip itself, 2^-35 from x, 6e-11 from
  // the monthly G) plus half an ulp of 2^-32. That error is scaled by the
  // sensitivities dS/dv and S, and the roundings of c, ai, the Horner steps
  // and the 8.24 output are added.
  function automatic real price_bound(input real rate, input int frequency, input real coupon, input int periods, input real fraction);
    real per_period;
    real factor;
    real first;
    real sum;
    real slope;
    real factor_error;
    real first_error;
    per_period = coupon / frequency;
    factor = 1.0 / (1.0 + rate / frequency);
    first = 1.0 / (1.0 + (1.0 - fraction) * rate / frequency);
    sum = 100.0 * power_of(factor, periods - 1);
    slope = periods > 1 ? (periods - 1) * 100.0 * power_of(factor, periods - 2) : 0.0;
    for (int power = 0; power < periods; power++) begin
      sum += per_period * power_of(factor, power);
      slope += power * per_period * power_of(factor, power - 1);
    end
    factor_error = factor * (power_of(2.0, -30)) + power_of(2.0, -33);
    first_error = first * (power_of(2.0, -30)) + power_of(2.0, -33);
    return power_of(2.0, -25) + (periods + 3) * power_of(2.0, -33) + periods * (power_of(2.0, -33) + per_period * 6.0e-11)
           + slope * factor_error * first + sum * first_error;
  endfunction

  // Par bond on a coupon date
  task automatic test_par_bond();
    logic [127:0] terms;
    logic [127:0] request;
    logic [127:0] quote;
    real price;
    $display("par bond: 5%% semiannual, 20 periods, 5%% yield, coupon date");
    terms = make_terms(coupon_of(5.0), 2'd1, 1'b1, 8'd20, 16'd1000, 16'd1000, 9'd180, period_reciprocal(9'd180), 7'd0);
    request = make_request(12'h5a5, 1'b0, rate_of(0.05), 10'd0, 16'd1000, 16'd1000);
    quote = quote_for(request, terms, '0);
    price = fixed({32'd0, quote[45:14]}, 24);
    $display("  status %0d price %.9f accrued %.9f", quote[13:12], price, fixed({32'd0, quote[77:46]}, 24));
    check(quote[11:0] == 12'h5a5, "par bond tag");
    check(quote[13:12] == PRICED, "par bond status");
    check(abs_real(price - 100.0) <= 1.0e-6, "par bond price within 1e-6 of 100");
    check(quote[77:46] == 0, "par bond accrued");
    check($signed(quote[113:78]) == rate_of(0.05), "par bond yield field");
    check(quote[127:114] == 0, "par bond top bits");
  endtask

  // Prices over a grid against the closed form
  task automatic test_price_grid();
    real rates[5] = '{0.005, 0.02, 0.05, 0.095, 0.15};
    real coupons[4] = '{0.0, 2.5, 6.0, 12.0};
    int periods_list[4] = '{1, 7, 20, 60};
    real elapsed[4] = '{0.0, 0.25, 0.5, 0.9};
    int lengths[2][4] = '{'{365, 182, 91, 30}, '{360, 180, 90, 30}};
    int cases;
    int within_micro;
    int short_over_micro;
    int saturated_cases;
    int edge_cases;
    int grid_failed;
    real worst;
    real worst_ratio;
    $display("price grid: yields, coupons, frequencies, day counts, periods, elapsed fractions");
    cases = 0;
    within_micro = 0;
    short_over_micro = 0;
    saturated_cases = 0;
    edge_cases = 0;
    grid_failed = 0;
    worst = 0.0;
    worst_ratio = 0.0;
    foreach (rates[rate_index]) foreach (coupons[coupon_index]) foreach (periods_list[periods_index])
    for (int frequency = 0; frequency < 4; frequency++) for (int day_count = 0; day_count < 2; day_count++)
    foreach (elapsed[elapsed_index]) begin
      logic [127:0] terms;
      logic [127:0] request;
      logic [127:0] record;
      logic [8:0] length;
      logic [27:0] reciprocal;
      logic [8:0] days;
      quote_fields_t quote;
      request_trace_t trace;
      real fraction;
      real dirty;
      real clean;
      real bound;
      real error;
      real horner;
      length = 9'(lengths[day_count][frequency]);
      reciprocal = period_reciprocal(length);
      days = 9'(int'(elapsed[elapsed_index] * lengths[day_count][frequency]));
      terms = make_terms(coupon_of(coupons[coupon_index]), 2'(frequency), 1'(day_count), 8'(periods_list[periods_index]),
                         16'd20000, 16'd19700, length, reciprocal, 7'd3);
      request = make_request(12'd7, 1'b0, rate_of(rates[rate_index]), 10'd1, 16'd20000 + 16'(days), 16'd19700 + 16'(days));
      record = form_record(request, terms);
      price_record(record, '0, quote, trace);
      fraction = real'(days) * real'(reciprocal) / (power_of(2.0, 32));
      dirty = closed_dirty(fixed(64'(rate_of(rates[rate_index])), 32), frequency_of(2'(frequency)), fixed({40'd0, coupon_of(coupons[coupon_index])}, 16),
                           periods_list[periods_index], fraction);
      clean = dirty - fixed({40'd0, coupon_of(coupons[coupon_index])}, 16) / frequency_of(2'(frequency)) * fraction;
      bound = price_bound(rates[rate_index], frequency_of(2'(frequency)), coupons[coupon_index], periods_list[periods_index], fraction);
      cases++;

      // Horner sums above 256 must saturate
      horner = dirty * (1.0 + (1.0 - fraction) * rates[rate_index] / frequency_of(2'(frequency)));
      if (horner > 256.0 + 1.0e-6) begin
        saturated_cases++;
        if (quote.status != PRICE_RANGE || !trace.overflow) begin
          grid_failed++;
          $display("  case %0d: status %0d, expected PRICE_RANGE (Horner sum %.6f)", cases, quote.status, horner);
        end
        continue;
      end
      if (horner > 256.0 - 1.0e-6) begin
        edge_cases++;
        continue;
      end
      if (quote.status != PRICED) begin
        grid_failed++;
        $display("  case %0d: status %0d, expected PRICED (dirty %.6f)", cases, quote.status, dirty);
        continue;
      end

      // Clean and dirty prices
      error = abs_real(fixed({32'd0, quote.price}, 24) - clean);
      if (abs_real(fixed({24'd0, trace.dirty}, 32) - dirty) > error)
        error = abs_real(fixed({24'd0, trace.dirty}, 32) - dirty);
      if (error > worst)
        worst = error;
      if (error / bound > worst_ratio)
        worst_ratio = error / bound;
      if (error <= 1.0e-6)
        within_micro++;
      else if (periods_list[periods_index] <= 20)
        short_over_micro++;
      if (error > bound) begin
        grid_failed++;
        $display("  case %0d: yield %.4f coupon %.2f f %0d N %0d a %.4f: clean %.9f expected %.9f bound %.3g",
                 cases, rates[rate_index], coupons[coupon_index], frequency_of(2'(frequency)), periods_list[periods_index],
                 fraction, fixed({32'd0, quote.price}, 24), clean, bound);
      end
    end
    $display("  %0d cases: %0d saturated, %0d within 1e-6 of 256 not compared, %0d priced", cases, saturated_cases, edge_cases,
             cases - saturated_cases - edge_cases);
    $display("  worst error %.3g, worst error over its bound %.3f, %0d within 1e-6, %0d with N <= 20 above 1e-6",
             worst, worst_ratio, within_micro, short_over_micro);
    check(grid_failed == 0, "price grid within derived bound");
    check(short_over_micro == 0, "price grid within 1e-6 for N <= 20");
  endtask

  // Reciprocal against 2^(36+p) / X
  task automatic check_recip(input logic [55:0] value, inout real worst_exact, inout real worst_input, inout int bad);
    logic [36:0] result;
    logic [5:0] lead;
    real exact;
    real truncated;
    real input_error;
    real mantissa_error;
    logic [127:0] mantissa;
    recip(value, result, lead);
    exact = power_of(2.0, 36 + int'(lead)) / real'(value);
    if (lead >= 31)
      mantissa = {72'd0, value} >> (int'(lead) - 31);
    else
      mantissa = {72'd0, value} << (31 - int'(lead));
    truncated = (power_of(2.0, 67)) / real'(mantissa);
    mantissa_error = abs_real(real'(result) - truncated);
    input_error = abs_real(real'(result) - exact);
    if (mantissa_error > worst_exact)
      worst_exact = mantissa_error;
    if (input_error > worst_input)
      worst_input = input_error;
    // A scan of every mantissa puts r within 2.92 of 2^67 / m, worst at
    // m = 0x8280B000. Bits below the mantissa are dropped, which moves
    // 2^(36+p) / X by up to 32 more when p > 31.
    if (mantissa_error > 3.0 || (lead <= 31 && input_error > 3.0) || input_error > 35.0 || ({72'd0, value} >> lead) != 128'd1) begin
      bad++;
      if (bad <= 5)
        $display("  X %0d: r %0d p %0d, expected %.3f", value, result, lead, exact);
    end
  endtask

  task automatic test_recip();
    real worst_exact;
    real worst_input;
    int bad;
    logic [55:0] value;
    $display("recip: edges, every seed interval, random inputs");
    worst_exact = 0.0;
    worst_input = 0.0;
    bad = 0;
    for (int position = 0; position < 56; position++) begin
      check_recip(56'd1 << position, worst_exact, worst_input, bad);
      check_recip((56'd1 << position) | ((56'd1 << position) - 1), worst_exact, worst_input, bad);
      if (position > 0)
        check_recip((56'd1 << position) + 1, worst_exact, worst_input, bad);
    end
    for (int index = 0; index < 256; index++) begin
      for (int offset = 0; offset < 8; offset++) begin
        value = {24'd0, 1'b1, 8'(index), 23'd0} + 56'(offset * 1048575);
        check_recip(value, worst_exact, worst_input, bad);
        value = {24'd0, 1'b1, 8'(index), 23'h7F_FFFF} - 56'(offset * 1048575);
        check_recip(value, worst_exact, worst_input, bad);
      end
    end
    check_recip(56'h8280_B000, worst_exact, worst_input, bad);
    check_recip(56'h8280_B000 << 20, worst_exact, worst_input, bad);
    for (int trial = 0; trial < 20000; trial++) begin
      value = 56'({$urandom, $urandom} >> $urandom_range(63, 8));
      if (value == 0)
        value = 1;
      check_recip(value, worst_exact, worst_input, bad);
    end
    $display("  worst %.3f ulp against the mantissa, %.3f ulp against X", worst_exact, worst_input);
    check(bad == 0, "recip within 3 ulp of 2^67 / m");
  endtask

  // Seed table ends
  task automatic test_seed();
    $display("seed table: T[0] %0d, T[255] %0d", seed(8'd0), seed(8'd255));
    check(seed(8'd0) == 10'd1022 && seed(8'd255) == 10'd513, "seed table ends");
  endtask

  // Rounding ties and saturation
  task automatic test_rounding();
    logic saturated;
    logic [39:0] limited;
    $display("rounding and saturation");
    check(rne_signed(128'sd5, 1) == 2 && rne_signed(128'sd7, 1) == 4 && rne_signed(128'sd6, 2) == 2, "rne ties to even");
    check(rne_signed(-128'sd5, 1) == -2 && rne_signed(-128'sd7, 1) == -4 && rne_signed(-128'sd9, 2) == -2, "rne negative");
    check(rne_unsigned(128'd10, 2) == 2 && rne_unsigned(128'd11, 2) == 3 && rne_unsigned(128'd14, 2) == 4, "rne unsigned");
    limited = sat40(wide_t'({88'd0, ACC_MAX}), saturated);
    check(limited == ACC_MAX && !saturated, "sat40 at the limit");
    limited = sat40(wide_t'({88'd0, ACC_MAX}) + 1, saturated);
    check(limited == ACC_MAX && saturated, "sat40 above the limit");
  endtask

  // Issue 1: saturated Horner sum
  task automatic test_horner_saturation();
    logic [127:0] terms;
    logic [127:0] request;
    quote_fields_t quote;
    request_trace_t trace;
    $display("saturation: annual, coupon 12, N 40, yield 2%%, half the period elapsed");
    terms = make_terms(coupon_of(12.0), 2'd0, 1'b1, 8'd40, 16'd500, 16'd500, 9'd360, period_reciprocal(9'd360), 7'd0);
    request = make_request(12'd1, 1'b0, rate_of(0.02), 10'd0, 16'd680, 16'd680);
    price_record(form_record(request, terms), '0, quote, trace);
    $display("  horner %.6f overflow %0d dirty %.6f clean %.6f status %0d", fixed({24'd0, trace.horner}, 32), trace.overflow,
             fixed({24'd0, trace.dirty}, 32), fixed({{23{trace.clean[40]}}, trace.clean}, 32), quote.status);
    check(trace.horner == ACC_MAX && trace.overflow, "Horner sum saturates");
    check(quote.status == PRICE_RANGE && quote.price == 0, "saturated sum gives PRICE_RANGE");
    check(quote.accrued == 32'(rne_unsigned({88'd0, trace.interest}, 8)) && abs_real(fixed({32'd0, quote.accrued}, 24) - 6.0) < 1.0e-6,
          "saturated sum keeps the accrued field");
  endtask

  // Issue 3: settlement outside the period
  task automatic test_terms_error();
    logic [127:0] terms;
    logic [127:0] request;
    logic [127:0] record;
    logic [127:0] quote;
    int settles[7] = '{999, 1181, 1180, 1179, 1000, 1512, 1000 - 509};
    bit errors[7] = '{1, 1, 1, 0, 0, 1, 1};
    $display("terms error: settlement before the previous coupon day, or on or after the next");
    terms = make_terms(coupon_of(4.0), 2'd1, 1'b0, 8'd10, 16'd1000, 16'd900, 9'd180, period_reciprocal(9'd180), 7'd0);
    foreach (settles[index]) begin
      request = make_request(12'd9, 1'b0, rate_of(0.04), 10'd0, 16'(settles[index]), 16'd900);
      record = form_record(request, terms);
      quote = quote_for(request, terms, '0);
      $display("  difference %0d: record bit 127 %0d, status %0d", settles[index] - 1000, record[127], quote[13:12]);
      check(record[127] == errors[index], "terms error bit");
      check((quote[13:12] == TERMS_ERROR) == errors[index], "terms error status");
      if (errors[index])
        check(quote[127:14] == 0, "terms error fields zero");
    end
    terms = make_terms(coupon_of(4.0), 2'd1, 1'b0, 8'd0, 16'd1000, 16'd900, 9'd180, period_reciprocal(9'd180), 7'd0);
    request = make_request(12'd9, 1'b0, rate_of(0.04), 10'd0, 16'd1000, 16'd900);
    check(form_record(request, terms)[127] == 1'b1, "N = 0 gives the terms error bit");
    terms = make_terms(coupon_of(4.0), 2'd1, 1'b1, 8'd10, 16'd1000, 16'd900, 9'd180, period_reciprocal(9'd180), 7'd0);
    request = make_request(12'd9, 1'b0, rate_of(0.04), 10'd0, 16'd1000, 16'd1080);
    check(form_record(request, terms)[127] == 1'b1, "30/360 day count uses settle3");
    terms = make_terms(coupon_of(4.0), 2'd1, 1'b0, 8'd10, 16'd1000, 16'd900, 9'd180, 28'hFFF_FFFF, 7'd0);
    request = make_request(12'd9, 1'b0, rate_of(0.04), 10'd0, 16'd1100, 16'd900);
    quote = quote_for(request, terms, '0);
    check(quote[13:12] == TERMS_ERROR && quote[127:14] == 0, "accrued fraction of 1 or more gives TERMS_ERROR");
  endtask

  // Issue 4: clean price below zero, price that rounds to 256
  task automatic test_price_range();
    logic [127:0] terms;
    logic [127:0] request;
    quote_fields_t quote;
    request_trace_t trace;
    $display("price range: 20 annual periods, coupon 10, yield 2^35 - 1, a = 0.6");
    terms = make_terms(coupon_of(10.0), 2'd0, 1'b0, 8'd20, 16'd4000, 16'd4000, 9'd365, period_reciprocal(9'd365), 7'd0);
    request = make_request(12'd2, 1'b0, Y_MAX, 10'd0, 16'd4219, 16'd4000);
    price_record(form_record(request, terms), '0, quote, trace);
    $display("  dirty %.6f accrued %.6f clean %.6f status %0d", fixed({24'd0, trace.dirty}, 32), fixed({24'd0, trace.interest}, 32),
             fixed({{23{trace.clean[40]}}, trace.clean}, 32), quote.status);
    check(trace.clean < 0 && abs_real(fixed({{23{trace.clean[40]}}, trace.clean}, 32) + 3.32) < 0.01, "clean price near -3.32");
    check(quote.status == PRICE_RANGE && quote.price == 0, "negative clean price gives PRICE_RANGE");

    $display("price range: clean values at the 8.24 limit");
    quote = quote_from_lane(41'sh100_0000_0000 - 41'sd128, 1'b0, 40'd0, rate_of(0.01));
    check(quote.status == PRICE_RANGE && quote.price == 0, "clean that rounds to 256 gives PRICE_RANGE");
    quote = quote_from_lane(41'sh100_0000_0000 - 41'sd129, 1'b0, 40'd0, rate_of(0.01));
    check(quote.status == PRICED && quote.price == 32'hFFFF_FFFF, "clean just below gives the top price");
    quote = quote_from_lane(-41'sd1, 1'b0, 40'd0, rate_of(0.01));
    check(quote.status == PRICE_RANGE, "clean of -1 gives PRICE_RANGE");
    quote = quote_from_lane(41'sd0, 1'b0, ACC_MAX, rate_of(0.01));
    check(quote.status == PRICED && quote.accrued == 32'hFFFF_FFFF, "accrued field limited to 2^32 - 1");
    check(rne_unsigned({88'd0, ACC_MAX} * 128'hFFFF_FFFF, 32) == 128'hFF_FFFF_FEFF, "lane result stays below 2^40 - 256");
  endtask

  // Yield and spread range
  task automatic test_yield_range();
    logic [127:0] terms;
    logic [127:0] quote;
    $display("yield range: spread sums, zero and negative yields, tiny yields");
    terms = make_terms(coupon_of(4.0), 2'd1, 1'b0, 8'd10, 16'd1000, 16'd900, 9'd180, period_reciprocal(9'd180), 7'd5);
    quote = quote_for(make_request(12'd3, 1'b1, rate_of(0.004), 10'd0, 16'd1000, 16'd900), terms, make_bench_entry(rate_of(0.041), 10'd0));
    check(quote[13:12] == PRICED && $signed(quote[113:78]) == rate_of(0.045), "spread adds the benchmark yield");
    quote = quote_for(make_request(12'd3, 1'b1, Y_MAX, 10'd0, 16'd1000, 16'd900), terms, make_bench_entry(36'sd1, 10'd0));
    check(quote[13:12] == YIELD_RANGE && quote[113:78] == 0, "spread sum overflow gives YIELD_RANGE and yield 0");
    quote = quote_for(make_request(12'd3, 1'b1, -rate_of(0.05), 10'd0, 16'd1000, 16'd900), terms, make_bench_entry(rate_of(0.04), 10'd0));
    check(quote[13:12] == YIELD_RANGE && $signed(quote[113:78]) == -rate_of(0.01) && quote[77:14] == 0, "negative yield gives YIELD_RANGE with its yield");
    quote = quote_for(make_request(12'd3, 1'b0, 36'sd0, 10'd0, 16'd1000, 16'd900), terms, '0);
    check(quote[13:12] == YIELD_RANGE, "zero yield gives YIELD_RANGE");
    quote = quote_for(make_request(12'd3, 1'b0, 36'sd1, 10'd0, 16'd1000, 16'd900), terms, '0);
    check(quote[13:12] == YIELD_RANGE, "yield of one ulp gives YIELD_RANGE (v rounds to 1)");
  endtask

  // Tick solving: recover a yield from a model price
  task automatic test_solve_recovery();
    int frequencies[5] = '{1, 0, 2, 3, 1};
    int periods_list[5] = '{20, 30, 64, 60, 3};
    real coupons[5] = '{5.0, 3.0, 4.5, 2.0, 1.5};
    real rates[5] = '{0.05, 0.031, 0.0425, 0.018, 0.002};
    real starts[5] = '{0.045, 0.04, 0.05, 0.0125, 0.005};
    int elapsed[5] = '{0, 100, 45, 17, 90};
    int lengths[4] = '{360, 180, 90, 30};
    real worst;
    int bad;
    $display("solve: recover yields from model prices");
    worst = 0.0;
    bad = 0;
    foreach (frequencies[index]) begin
      logic [127:0] terms;
      logic [127:0] quote;
      logic success;
      logic signed [35:0] solved;
      logic [2:0] reason;
      solve_setup_t setup;
      solve_step_t [SOLVE_ITERATIONS-1:0] steps;
      real error;
      terms = make_terms(coupon_of(coupons[index]), 2'(frequencies[index]), 1'b1, 8'(periods_list[index]), 16'd3000, 16'd3000,
                         9'(lengths[frequencies[index]]), period_reciprocal(9'(lengths[frequencies[index]])), 7'd11);
      quote = quote_for(make_request(12'd4, 1'b0, rate_of(rates[index]), 10'd40, 16'd0, 16'd3000 + 16'(elapsed[index])), terms, '0);
      solve_tick(make_tick(7'd11, quote[45:14], 16'd0, 16'd3000 + 16'(elapsed[index])), make_bench_entry(rate_of(starts[index]), 10'd40),
                 terms, success, solved, reason, setup, steps);
      error = abs_real(fixed(64'(solved), 32) - fixed(64'(rate_of(rates[index])), 32));
      if (error > worst)
        worst = error;
      $display("  f %0d N %0d coupon %.2f elapsed %0d: price %.6f, from %.4f to %.9f (target %.9f), reason %0d",
               frequency_of(2'(frequencies[index])), periods_list[index], coupons[index], elapsed[index], fixed({32'd0, quote[45:14]}, 24),
               starts[index], fixed(64'(solved), 32), fixed(64'(rate_of(rates[index])), 32), reason);
      if (!success || error > 1.0e-7)
        bad++;
    end
    $display("  worst yield error %.3g", worst);
    check(bad == 0, "solve recovers yields within 1e-7");
  endtask

  // Joined price and slope sums against S(v) and dS/dv at the model's own v
  task automatic test_solve_sums();
    logic [127:0] terms;
    logic success;
    logic signed [35:0] solved;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;
    real factor;
    real per_period;
    real sum;
    real slope;
    real worst_sum;
    real worst_slope;
    int bad;
    $display("solve: price and slope sums for N = 1 to 64");
    worst_sum = 0.0;
    worst_slope = 0.0;
    bad = 0;
    for (int periods = 1; periods <= 64; periods++) begin
      terms = make_terms(coupon_of(7.0), 2'd1, 1'b0, 8'(periods), 16'd100, 16'd0, 9'd182, period_reciprocal(9'd182), 7'd0);
      solve_tick(make_tick(7'd0, price_of(95.0), 16'd130, 16'd0), make_bench_entry(rate_of(0.06), 10'd0), terms,
                 success, solved, reason, setup, steps);
      factor = fixed({32'd0, steps[0].discount}, 32);
      per_period = fixed({24'd0, setup.coupon}, 32);
      sum = 100.0 * power_of(factor, periods - 1);
      slope = periods > 1 ? (periods - 1) * 100.0 * power_of(factor, periods - 2) : 0.0;
      for (int power = 0; power < periods; power++) begin
        sum += per_period * power_of(factor, power);
        slope += power * per_period * power_of(factor, power - 1);
      end
      // Each step rounds by at most 2^-33, or 2^-21 once scaled by 2^12, and
      // v^m from squaring carries a relative error below 2N * 2^-33.
      if (abs_real(fixed({24'd0, steps[0].price_sum}, 32) - sum) > 2.0 * periods * (1.0 + sum) * power_of(2.0, -33)
          || abs_real(fixed({24'd0, steps[0].slope_sum}, 20) - slope) > 2.0 * periods * (power_of(2.0, -21) + slope * power_of(2.0, -33))) begin
        bad++;
        $display("  N %0d: S %.9f expected %.9f, D %.6f expected %.6f", periods, fixed({24'd0, steps[0].price_sum}, 32), sum,
                 fixed({24'd0, steps[0].slope_sum}, 20), slope);
      end
      if (abs_real(fixed({24'd0, steps[0].price_sum}, 32) - sum) > worst_sum)
        worst_sum = abs_real(fixed({24'd0, steps[0].price_sum}, 32) - sum);
      if (abs_real(fixed({24'd0, steps[0].slope_sum}, 20) - slope) > worst_slope)
        worst_slope = abs_real(fixed({24'd0, steps[0].slope_sum}, 20) - slope);
    end
    $display("  worst S error %.3g, worst D error %.3g", worst_sum, worst_slope);
    check(bad == 0, "joined sums match S(v) and dS/dv");
  endtask

  // Print the iterations of one solve
  task automatic print_steps(input solve_step_t [SOLVE_ITERATIONS-1:0] steps);
    for (int iteration = 0; iteration < int'(SOLVE_ITERATIONS); iteration++) begin
      $display("    iteration %0d: y %.9f v %.9f s %.9f S %.6f D %.6f P %.6f Q %.3f delta %.9f next %.9f%s",
               iteration, fixed(64'(steps[iteration].start_rate), 32), fixed({32'd0, steps[iteration].discount}, 32),
               fixed({32'd0, steps[iteration].first_discount}, 32), fixed({24'd0, steps[iteration].price_sum}, 32),
               fixed({24'd0, steps[iteration].slope_sum}, 20), fixed({24'd0, steps[iteration].price}, 32),
               fixed(64'(steps[iteration].slope), 32), fixed(64'(steps[iteration].delta), 32), fixed(64'(steps[iteration].next_rate), 32),
               steps[iteration].clamped ? " clamped" : "");
    end
  endtask

  // Issue 2: clamping at Y_MIN
  task automatic test_solve_clamp();
    logic [127:0] terms;
    logic [127:0] quote;
    logic success;
    logic signed [35:0] solved;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;

    $display("solve: one annual period, no coupon, last yield 0.1%%, tick price 100.05");
    terms = make_terms(24'd0, 2'd0, 1'b0, 8'd1, 16'd7000, 16'd7000, 9'd365, period_reciprocal(9'd365), 7'd2);
    solve_tick(make_tick(7'd2, price_of(100.05), 16'd7000, 16'd0), make_bench_entry(rate_of(0.001), 10'd12), terms,
               success, solved, reason, setup, steps);
    print_steps(steps);
    check(!success && reason == SOLVE_CLAMPED && solved == rate_of(0.001), "negative true yield fails the tick");
    check(steps[0].clamped && steps[0].next_rate == Y_MIN, "step below zero clamps to Y_MIN");

    for (int frequency = 0; frequency < 2; frequency++) begin
      if (frequency == 0)
        $display("solve: 30-year zero-coupon benchmark, annual, 2%% to 0.3%%");
      else
        $display("solve: 30-year zero-coupon benchmark, semiannual, 2%% to 0.3%%");
      terms = make_terms(24'd0, 2'(frequency), 1'b1, frequency == 0 ? 8'd30 : 8'd60, 16'd8000, 16'd8000, frequency == 0 ? 9'd360 : 9'd180,
                         period_reciprocal(frequency == 0 ? 9'd360 : 9'd180), 7'd2);
      quote = quote_for(make_request(12'd5, 1'b0, rate_of(0.003), 10'd12, 16'd0, 16'd8000), terms, '0);
      solve_tick(make_tick(7'd2, quote[45:14], 16'd0, 16'd8000), make_bench_entry(rate_of(0.02), 10'd12), terms,
                 success, solved, reason, setup, steps);
      print_steps(steps);
      check(steps[0].clamped, "first step of the zero-coupon solve clamps");
      check(success && abs_real(fixed(64'(solved), 32) - 0.003) <= 1.0e-7, "zero-coupon solve converges after a clamp");
    end
  endtask

  // Tick failures on terms and saturation
  task automatic test_solve_failures();
    logic [127:0] terms;
    logic success;
    logic signed [35:0] solved;
    logic [2:0] reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;
    $display("solve: failures on terms and saturation");
    terms = make_terms(coupon_of(5.0), 2'd1, 1'b0, 8'd65, 16'd100, 16'd0, 9'd182, period_reciprocal(9'd182), 7'd0);
    solve_tick(make_tick(7'd0, price_of(99.0), 16'd100, 16'd0), make_bench_entry(rate_of(0.05), 10'd0), terms, success, solved, reason, setup, steps);
    check(!success && reason == SOLVE_TERMS, "N above 64 fails the tick");
    terms = make_terms(coupon_of(5.0), 2'd1, 1'b0, 8'd20, 16'd100, 16'd0, 9'd182, period_reciprocal(9'd182), 7'd0);
    solve_tick(make_tick(7'd0, price_of(99.0), 16'd99, 16'd0), make_bench_entry(rate_of(0.05), 10'd0), terms, success, solved, reason, setup, steps);
    check(!success && reason == SOLVE_TERMS, "settlement before the previous coupon fails the tick");
    solve_tick(make_tick(7'd0, price_of(99.0), 16'd282, 16'd0), make_bench_entry(rate_of(0.05), 10'd0), terms, success, solved, reason, setup, steps);
    check(!success && reason == SOLVE_TERMS, "settlement on the next coupon fails the tick");
    terms = make_terms(coupon_of(12.0), 2'd0, 1'b0, 8'd40, 16'd100, 16'd0, 9'd365, period_reciprocal(9'd365), 7'd0);
    solve_tick(make_tick(7'd0, price_of(240.0), 16'd100, 16'd0), make_bench_entry(rate_of(0.02), 10'd0), terms, success, solved, reason, setup, steps);
    check(!success && reason == SOLVE_SATURATED, "saturated price sum fails the tick");
    $display("  saturated case: %0d", reason);
  endtask

  initial begin
    test_rounding();
    test_seed();
    test_recip();
    test_par_bond();
    test_price_grid();
    test_horner_saturation();
    test_terms_error();
    test_price_range();
    test_yield_range();
    test_solve_sums();
    test_solve_recovery();
    test_solve_clamp();
    test_solve_failures();
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
