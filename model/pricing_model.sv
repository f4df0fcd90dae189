// Pricing engine reference model

package pricing_model;

  // Quote status codes
  localparam logic [1:0] PRICED      = 2'd0;
  localparam logic [1:0] PRICE_RANGE = 2'd1;
  localparam logic [1:0] YIELD_RANGE = 2'd2;
  localparam logic [1:0] TERMS_ERROR = 2'd3;

  // Tick failure reasons, seen only by the model and its testbenches
  localparam logic [2:0] SOLVE_OK        = 3'd0;
  localparam logic [2:0] SOLVE_TERMS     = 3'd1;
  localparam logic [2:0] SOLVE_FACTOR    = 3'd2;
  localparam logic [2:0] SOLVE_SATURATED = 3'd3;
  localparam logic [2:0] SOLVE_DIVIDE    = 3'd4;
  localparam logic [2:0] SOLVE_CLAMPED   = 3'd5;

  // Fixed values
  localparam logic [39:0] ACC_MAX = 40'hFF_FFFF_FFFF;
  localparam logic [39:0] REDEMPTION = 40'h64_0000_0000;
  localparam logic signed [35:0] Y_MIN = 36'sh0_0010_0000;
  localparam logic signed [35:0] Y_MAX = 36'sh7_FFFF_FFFF;
  localparam int unsigned MAX_SOLVE_PERIODS = 64;
  localparam int unsigned SOLVE_ITERATIONS = 4;

  typedef logic signed [127:0] wide_t;

  // The larger functions carry Verilator's no_inline_task metacomment.
  // Inlined at every call, they made a testbench build take minutes.
  // Functions take whole records and read only some of their fields.
  /* verilator lint_off UNUSEDSIGNAL */

  typedef struct packed {
    logic [1:0] status;
    logic [31:0] price;
    logic [31:0] accrued;
    logic signed [35:0] rate;
  } quote_fields_t;

  typedef struct packed {
    logic signed [35:0] rate;
    logic [39:0] coupon;
    logic [36:0] accrued_fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic [36:0] period_rate;
    logic [36:0] first_rate;
    logic [31:0] discount;
    logic [31:0] first_discount;
    logic [39:0] horner;
    logic [39:0] dirty;
    logic signed [40:0] clean;
    logic overflow;
  } request_trace_t;

  typedef struct packed {
    logic signed [16:0] difference;
    logic [39:0] coupon;
    logic [36:0] accrued_fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic [40:0] target;
    logic [6:0] half;
  } solve_setup_t;

  typedef struct packed {
    logic signed [35:0] start_rate;
    logic [36:0] period_rate;
    logic [36:0] first_rate;
    logic [31:0] discount;
    logic [31:0] first_discount;
    logic [39:0] price_low;
    logic [39:0] price_high;
    logic [39:0] slope_low;
    logic [39:0] slope_high;
    logic [31:0] power;
    logic [39:0] price_sum;
    logic [39:0] slope_sum;
    logic [39:0] price;
    logic [55:0] slope;
    logic [36:0] slope_recip;
    logic [5:0] slope_lead;
    logic signed [35:0] delta;
    logic signed [35:0] next_rate;
    logic saturated;
    logic clamped;
  } solve_step_t;

  // rne_signed(X, k): X / 2^k rounded to nearest, ties to even, k >= 1
  function automatic wide_t rne_signed(input wide_t value, input int unsigned shift);
    wide_t quotient;
    wide_t remainder;
    wide_t half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = wide_t'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      return quotient + 1;
    return quotient;
  endfunction

  // rne_unsigned(X, k): the same for an unsigned X
  function automatic logic [127:0] rne_unsigned(input logic [127:0] value, input int unsigned shift);
    logic [127:0] quotient;
    logic [127:0] remainder;
    logic [127:0] half;
    quotient = value >> shift;
    remainder = value - (quotient << shift);
    half = 128'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      return quotient + 1;
    return quotient;
  endfunction

  // sat40(X) -> min(X, 2^40 - 1), with saturated set when X was above it
  function automatic logic [39:0] sat40(input wide_t value, output logic saturated);
    saturated = value > wide_t'({88'd0, ACC_MAX});
    if (saturated)
      return ACC_MAX;
    return value[39:0];
  endfunction

  // sat36(X) -> X limited to the 36-bit signed range, with saturated set when it was outside
  function automatic logic signed [35:0] sat36(input wide_t value, output logic saturated);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< 35) - 1;
    low = -(wide_t'(1) <<< 35);
    saturated = 1'b1;
    if (value > high)
      return high[35:0];
    if (value < low)
      return low[35:0];
    saturated = 1'b0;
    return value[35:0];
  endfunction

  // clamp_rate(y) -> y limited to [Y_MIN, Y_MAX]
  function automatic logic signed [35:0] clamp_rate(input logic signed [35:0] rate);
    if (rate < Y_MIN)
      return Y_MIN;
    if (rate > Y_MAX)
      return Y_MAX;
    return rate;
  endfunction

  // frequency_of(code) -> f, coupon periods a year
  function automatic int unsigned frequency_of(input logic [1:0] code);
    case (code)
      2'd0: return 1;
      2'd1: return 2;
      2'd2: return 4;
      default: return 12;
    endcase
  endfunction

  // rate_constant(code) -> G, close to 2^36 / f
  function automatic logic [36:0] rate_constant(input logic [1:0] code);
    case (code)
      2'd0: return 37'h10_0000_0000;
      2'd1: return 37'h08_0000_0000;
      2'd2: return 37'h04_0000_0000;
      default: return 37'd5726623061;
    endcase
  endfunction

  // seed(i) -> T[i], 2^19 / (513 + 2i) rounded half up
  function automatic logic [9:0] seed(input logic [7:0] index);
    int unsigned divisor;
    divisor = 513 + 2 * int'(index);
    return 10'((1048576 + divisor) / (2 * divisor));
  endfunction

  // recip(X, r, p): 1 / X close to r * 2^(-36-p), for 1 <= X < 2^56
  function automatic void recip(input logic [55:0] value, output logic [36:0] result, output logic [5:0] lead);
    /*verilator no_inline_task*/
    logic [127:0] extended;
    logic [31:0] mantissa;
    logic [127:0] seed_value;
    logic [127:0] first_error;
    logic [127:0] first_result;
    logic [127:0] second_error;
    logic [127:0] second_term;
    int unsigned position;

    // find the leading one
    position = 0;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      if (value[bit_index])
        position = bit_index;
    end
    lead = 6'(position);

    // normalize, dropping bits below the mantissa
    extended = {72'd0, value};
    if (position >= 31)
      mantissa = 32'(extended >> (position - 31));
    else
      mantissa = 32'(extended << (31 - position));

    // first pass from the seed
    seed_value = {118'd0, seed(mantissa[30:23])};
    first_error = (128'd1 << 30) - {108'd0, mantissa[31:12]} * seed_value;
    first_result = rne_unsigned(seed_value * first_error, 19);

    // second pass
    second_error = (128'd1 << 52) - {96'd0, mantissa} * first_result;
    second_term = rne_unsigned(second_error, 11);
    result = 37'(rne_unsigned(first_result * second_term, 24));
  endfunction

  // accrual(k, code, d, q, c, a, w, ai, error): a is d * q in full, w and ai use its low 32 bits
  function automatic void accrual(
    input logic [23:0] coupon,
    input logic [1:0] frequency,
    input logic [8:0] difference,
    input logic [27:0] reciprocal,
    output logic [39:0] coupon_period,
    output logic [36:0] accrued_fraction,
    output logic [32:0] remaining,
    output logic [39:0] interest,
    output logic error
  );
    /*verilator no_inline_task*/
    logic [127:0] fraction;
    coupon_period = 40'(rne_unsigned({104'd0, coupon} * {91'd0, rate_constant(frequency)}, 20));
    accrued_fraction = 37'({119'd0, difference} * {100'd0, reciprocal});
    error = accrued_fraction >= 37'h1_0000_0000;
    fraction = {96'd0, accrued_fraction[31:0]};
    remaining = 33'h1_0000_0000 - 33'(fraction);
    interest = 40'(rne_unsigned({88'd0, coupon_period} * fraction, 32));
  endfunction

  // discount(y, code, w, x, u, v, s, out_of_range): flags y <= 0, and v or s at 0 or 2^32 and above
  function automatic void discount(
    input logic signed [35:0] rate,
    input logic [1:0] frequency,
    input logic [32:0] remaining,
    output logic [36:0] period_rate,
    output logic [36:0] first_rate,
    output logic [31:0] factor,
    output logic [31:0] first_factor,
    output logic out_of_range
  );
    /*verilator no_inline_task*/
    logic [36:0] recip_value;
    logic [5:0] recip_lead;
    logic [127:0] full_factor;
    logic [127:0] full_first;
    period_rate = '0;
    first_rate = '0;
    factor = '0;
    first_factor = '0;
    out_of_range = 1'b1;
    if (rate <= 0)
      return;

    // rates per period
    period_rate = 37'(rne_unsigned({92'd0, rate} * {91'd0, rate_constant(frequency)}, 34));
    first_rate = 37'(rne_unsigned({95'd0, remaining} * {91'd0, period_rate}, 32));

    // factors from the reciprocal
    recip(56'h4_0000_0000 + 56'(period_rate), recip_value, recip_lead);
    full_factor = rne_unsigned({91'd0, recip_value}, int'(recip_lead) - 30);
    recip(56'h4_0000_0000 + 56'(first_rate), recip_value, recip_lead);
    full_first = rne_unsigned({91'd0, recip_value}, int'(recip_lead) - 30);
    factor = full_factor[31:0];
    first_factor = full_first[31:0];
    out_of_range = full_factor == 0 || full_factor[127:32] != 0 || full_first == 0 || full_first[127:32] != 0;
  endfunction

  // period_reciprocal(length) -> round(2^32 / length), for length >= 17
  function automatic logic [27:0] period_reciprocal(input logic [8:0] length);
    logic [127:0] twice;
    twice = (128'd1 << 33) / {119'd0, length};
    return 28'((twice + 1) >> 1);
  endfunction

  // make_terms(...) -> terms entry
  function automatic logic [127:0] make_terms(
    input logic [23:0] coupon,
    input logic [1:0] frequency,
    input logic day_count,
    input logic [7:0] periods,
    input logic [15:0] previous,
    input logic [15:0] previous3,
    input logic [8:0] length,
    input logic [27:0] reciprocal,
    input logic [6:0] benchmark
  );
    return {17'd0, benchmark, reciprocal, length, previous3, previous, periods, day_count, frequency, coupon};
  endfunction

  // make_request(...) -> request record, kind 1 for a spread
  function automatic logic [127:0] make_request(
    input logic [11:0] tag,
    input logic kind,
    input logic signed [35:0] rate,
    input logic [9:0] bond,
    input logic [15:0] settle,
    input logic [15:0] settle3
  );
    return {37'd0, settle3, settle, bond, rate, kind, tag};
  endfunction

  // make_tick(...) -> tick record, price 8.24
  function automatic logic [95:0] make_tick(
    input logic [6:0] benchmark,
    input logic [31:0] price,
    input logic [15:0] settle,
    input logic [15:0] settle3
  );
    return {25'd0, settle3, settle, price, benchmark};
  endfunction

  // make_bench_entry(y, bond) -> benchmark entry
  function automatic logic [63:0] make_bench_entry(input logic signed [35:0] rate, input logic [9:0] bond);
    return {18'd0, bond, rate};
  endfunction

  // form_record(request, terms) -> queued record, as intake forms it
  function automatic logic [127:0] form_record(input logic [127:0] request, input logic [127:0] terms);
    /*verilator no_inline_task*/
    logic signed [16:0] difference;
    logic signed [16:0] length;
    logic error;
    if (terms[26])
      difference = $signed({1'b0, request[90:75]}) - $signed({1'b0, terms[66:51]});
    else
      difference = $signed({1'b0, request[74:59]}) - $signed({1'b0, terms[50:35]});
    length = $signed({8'd0, terms[75:67]});
    error = difference < 0 || difference >= length || terms[34:27] == 8'd0;
    return {error, terms[103:76], difference[8:0], terms[34:27], terms[25:24], terms[23:0], terms[110:104], request[48:0]};
  endfunction

  // lane_pass(mult, n, first, A, dec, scaled, acc, overflow): n lane steps from acc = 0
  function automatic void lane_pass(
    input logic [31:0] mult,
    input logic [7:0] steps,
    input logic [41:0] first,
    input logic signed [47:0] coef,
    input logic [39:0] dec,
    input logic scaled,
    output logic [39:0] acc,
    output logic overflow
  );
    /*verilator no_inline_task*/
    wide_t accumulator;
    wide_t multiplier;
    wide_t coefficient;
    wide_t decrement;
    wide_t addend;
    logic saturated;
    accumulator = '0;
    multiplier = {96'd0, mult};
    coefficient = wide_t'(coef);
    decrement = {88'd0, dec};
    overflow = 1'b0;
    for (int step = 0; step < int'(steps); step++) begin
      if (step == 0) begin
        addend = {86'd0, first};
      end
      else begin
        addend = scaled ? rne_signed(coefficient, 12) : coefficient;
        coefficient = coefficient - decrement;
      end
      accumulator = {88'd0, sat40(rne_signed(accumulator * multiplier, 32) + addend, saturated)};
      overflow = overflow | saturated;
    end
    acc = accumulator[39:0];
  endfunction

  // quote_from_lane(clean, overflow, ai, y) -> quote fields of a request that reached the lanes
  function automatic quote_fields_t quote_from_lane(
    input logic signed [40:0] clean,
    input logic overflow,
    input logic [39:0] interest,
    input logic signed [35:0] rate
  );
    /*verilator no_inline_task*/
    quote_fields_t quote;
    wide_t rounded;
    logic [127:0] accrued;
    rounded = rne_signed(wide_t'(clean), 8);
    accrued = rne_unsigned({88'd0, interest}, 8);
    quote.rate = rate;
    quote.accrued = accrued > 128'hFFFF_FFFF ? 32'hFFFF_FFFF : accrued[31:0];
    if (overflow || clean < 0 || rounded > wide_t'(128'hFFFF_FFFF)) begin
      quote.status = PRICE_RANGE;
      quote.price = '0;
    end
    else begin
      quote.status = PRICED;
      quote.price = rounded[31:0];
    end
    return quote;
  endfunction

  // price_record(record, b, quote, trace): price a queued record, b the benchmark yield
  function automatic void price_record(
    input logic [127:0] record,
    input logic signed [35:0] bench_rate,
    output quote_fields_t quote,
    output request_trace_t trace
  );
    /*verilator no_inline_task*/
    logic signed [35:0] rate;
    wide_t sum;
    logic sum_saturated;
    logic accrual_error;
    logic range_error;
    logic saturated;
    logic [41:0] first;
    logic [127:0] product;

    quote = '0;
    trace = '0;

    // terms error from intake
    if (record[127]) begin
      quote.status = TERMS_ERROR;
      return;
    end

    // yield or spread
    sum = wide_t'($signed(record[48:13]));
    if (record[12])
      sum = sum + wide_t'(bench_rate);
    rate = sat36(sum, sum_saturated);
    if (sum_saturated) begin
      quote.status = YIELD_RANGE;
      return;
    end
    quote.rate = rate;
    trace.rate = rate;
    if (rate <= 0) begin
      quote.status = YIELD_RANGE;
      return;
    end

    // accrual
    accrual(record[79:56], record[81:80], record[98:90], record[126:99],
            trace.coupon, trace.accrued_fraction, trace.remaining, trace.interest, accrual_error);
    if (accrual_error) begin
      quote.status = TERMS_ERROR;
      quote.rate = '0;
      return;
    end

    // discount factors
    discount(rate, record[81:80], trace.remaining,
             trace.period_rate, trace.first_rate, trace.discount, trace.first_discount, range_error);
    if (range_error) begin
      quote.status = YIELD_RANGE;
      return;
    end

    // Horner steps
    first = {2'd0, trace.coupon} + {2'd0, REDEMPTION};
    lane_pass(trace.discount, record[89:82], first, {8'd0, trace.coupon}, '0, 1'b0, trace.horner, trace.overflow);

    // discount and accrued steps
    product = {88'd0, trace.horner} * {96'd0, trace.first_discount};
    trace.dirty = sat40(wide_t'(rne_unsigned(product, 32)), saturated);
    trace.overflow = trace.overflow | saturated;
    trace.clean = $signed({1'b0, trace.dirty}) - $signed({1'b0, trace.interest});

    quote = quote_from_lane(trace.clean, trace.overflow, trace.interest, rate);
  endfunction

  // quote_record(fields, tag) -> quote_data
  function automatic logic [127:0] quote_record(input quote_fields_t quote, input logic [11:0] tag);
    return {14'd0, quote.rate, quote.accrued, quote.price, quote.status, tag};
  endfunction

  // quote_for(request, terms, entry) -> quote_data, with entry the benchmark entry of the bond
  function automatic logic [127:0] quote_for(input logic [127:0] request, input logic [127:0] terms, input logic [63:0] entry);
    /*verilator no_inline_task*/
    quote_fields_t quote;
    request_trace_t trace;
    price_record(form_record(request, terms), entry[35:0], quote, trace);
    return quote_record(quote, request[11:0]);
  endfunction

  // solve_tick(tick, entry, terms, success, y, reason, setup, steps): four Newton iterations
  function automatic void solve_tick(
    input logic [95:0] tick,
    input logic [63:0] entry,
    input logic [127:0] terms,
    output logic success,
    output logic signed [35:0] new_rate,
    output logic [2:0] reason,
    output solve_setup_t setup,
    output solve_step_t [SOLVE_ITERATIONS-1:0] steps
  );
    /*verilator no_inline_task*/
    logic [7:0] periods;
    logic [1:0] frequency;
    logic accrual_error;
    logic range_error;
    logic saturated;
    logic delta_saturated;
    logic sum_saturated;
    logic signed [35:0] rate;
    logic signed [35:0] summed;
    logic [7:0] low_slope_steps;
    logic [7:0] high_slope_steps;
    logic [127:0] low_slope_extra;
    logic [127:0] low_slope_first;
    logic [127:0] high_slope_first;
    logic [127:0] wide_coupon;
    logic [127:0] factor;
    logic [127:0] first_factor;
    logic [127:0] power;
    logic [127:0] product;
    logic [127:0] square;
    logic [127:0] slope_part;
    logic [127:0] first_remaining;
    logic [127:0] price_part;
    logic [127:0] joined;
    logic [127:0] slope;
    wide_t error;
    logic [36:0] recip_value;
    logic [5:0] recip_lead;
    logic found;
    logic [6:0] half;
    logic [41:0] price_first;
    int unsigned periods_int;
    int high_slope_count;

    success = 1'b0;
    new_rate = entry[35:0];
    reason = SOLVE_OK;
    setup = '0;
    steps = '0;
    periods = terms[34:27];
    periods_int = int'(periods);
    frequency = terms[25:24];

    // day difference in the bond's day count
    if (terms[26])
      setup.difference = $signed({1'b0, tick[70:55]}) - $signed({1'b0, terms[66:51]});
    else
      setup.difference = $signed({1'b0, tick[54:39]}) - $signed({1'b0, terms[50:35]});
    if (setup.difference < 0 || setup.difference >= $signed({8'd0, terms[75:67]}) || periods == 0 || periods_int > MAX_SOLVE_PERIODS) begin
      reason = SOLVE_TERMS;
      return;
    end

    // accrual and dirty target
    accrual(terms[23:0], frequency, setup.difference[8:0], terms[103:76],
            setup.coupon, setup.accrued_fraction, setup.remaining, setup.interest, accrual_error);
    if (accrual_error) begin
      reason = SOLVE_TERMS;
      return;
    end
    setup.target = {1'b0, tick[38:7], 8'd0} + {1'b0, setup.interest};
    setup.half = 7'((periods_int + 1) / 2);
    half = setup.half;
    wide_coupon = {88'd0, setup.coupon};

    // pass contexts that stay fixed over the iterations
    price_first = {2'd0, setup.coupon} + (periods == 8'd1 ? {2'd0, REDEMPTION} : 42'd0);
    low_slope_steps = periods - 8'd1 < 8'(half) ? periods - 8'd1 : 8'(half);
    high_slope_steps = periods - 8'd1 > 8'(half) ? periods - 8'd1 - 8'(half) : 8'd0;
    low_slope_extra = (periods == 8'd2 || periods == 8'd3) ? 128'(periods_int - 1) * {88'd0, REDEMPTION} : 128'd0;
    low_slope_first = rne_unsigned({120'd0, low_slope_steps} * wide_coupon + low_slope_extra, 12);
    high_slope_count = int'(periods) - 2;
    high_slope_first = rne_unsigned(128'(periods_int - 1) * (wide_coupon + {88'd0, REDEMPTION}), 12);

    rate = clamp_rate(entry[35:0]);
    for (int iteration = 0; iteration < int'(SOLVE_ITERATIONS); iteration++) begin
      steps[iteration].start_rate = rate;

      // factors
      discount(rate, frequency, setup.remaining, steps[iteration].period_rate, steps[iteration].first_rate,
               steps[iteration].discount, steps[iteration].first_discount, range_error);
      if (range_error) begin
        reason = SOLVE_FACTOR;
        return;
      end
      factor = {96'd0, steps[iteration].discount};
      first_factor = {96'd0, steps[iteration].first_discount};

      // four half passes
      lane_pass(steps[iteration].discount, 8'(half), price_first, {8'd0, setup.coupon}, '0, 1'b0,
                steps[iteration].price_low, saturated);
      steps[iteration].saturated = saturated;
      lane_pass(steps[iteration].discount, periods - 8'(half), {2'd0, setup.coupon} + {2'd0, REDEMPTION},
                {8'd0, setup.coupon}, '0, 1'b0, steps[iteration].price_high, saturated);
      steps[iteration].saturated = steps[iteration].saturated | saturated;
      lane_pass(steps[iteration].discount, low_slope_steps, 42'(low_slope_first),
                48'(wide_t'({120'd0, low_slope_steps}) * wide_t'(wide_coupon) - wide_t'(wide_coupon)),
                setup.coupon, 1'b1, steps[iteration].slope_low, saturated);
      steps[iteration].saturated = steps[iteration].saturated | saturated;
      lane_pass(steps[iteration].discount, high_slope_steps, 42'(high_slope_first),
                48'(wide_t'(high_slope_count) * wide_t'(wide_coupon)),
                setup.coupon, 1'b1, steps[iteration].slope_high, saturated);
      steps[iteration].saturated = steps[iteration].saturated | saturated;

      // v^m by squaring, leading bit first
      power = factor;
      found = 1'b0;
      for (int bit_index = 6; bit_index >= 0; bit_index--) begin
        if (found) begin
          power = rne_unsigned(power * power, 32);
          if (half[bit_index])
            power = rne_unsigned(power * factor, 32);
        end
        else if (half[bit_index]) begin
          found = 1'b1;
        end
      end
      steps[iteration].power = power[31:0];

      // join the halves
      joined = {88'd0, steps[iteration].price_low} + rne_unsigned(power * {88'd0, steps[iteration].price_high}, 32);
      steps[iteration].price_sum = sat40(wide_t'(joined), saturated);
      steps[iteration].saturated = steps[iteration].saturated | saturated;
      joined = {88'd0, steps[iteration].slope_low} + rne_unsigned(power * {88'd0, steps[iteration].slope_high}, 32);
      steps[iteration].slope_sum = sat40(wide_t'(joined), saturated);
      steps[iteration].saturated = steps[iteration].saturated | saturated;
      if (steps[iteration].saturated && reason == SOLVE_OK)
        reason = SOLVE_SATURATED;

      // price and slope
      product = rne_unsigned({88'd0, steps[iteration].price_sum} * first_factor, 32);
      steps[iteration].price = product[39:0];
      square = rne_unsigned(factor * factor, 32);
      slope_part = rne_unsigned({88'd0, steps[iteration].slope_sum} * square, 32);
      first_remaining = rne_unsigned(first_factor * {95'd0, setup.remaining}, 32);
      price_part = rne_unsigned({88'd0, steps[iteration].price_sum} * first_remaining, 32);
      slope = rne_unsigned(((slope_part << 12) + price_part) * first_factor, 32);
      steps[iteration].slope = slope[55:0];
      if (slope == 0) begin
        reason = SOLVE_DIVIDE;
        return;
      end

      // Newton update
      recip(slope[55:0], recip_value, recip_lead);
      steps[iteration].slope_recip = recip_value;
      steps[iteration].slope_lead = recip_lead;
      error = wide_t'({88'd0, steps[iteration].price}) - wide_t'({87'd0, setup.target});
      error = rne_signed(error * wide_t'(frequency_of(frequency)) * wide_t'({91'd0, recip_value}), 4 + int'(recip_lead));
      steps[iteration].delta = sat36(error, delta_saturated);
      summed = sat36(wide_t'(rate) + wide_t'(steps[iteration].delta), sum_saturated);
      rate = clamp_rate(summed);
      steps[iteration].next_rate = rate;
      steps[iteration].clamped = delta_saturated || sum_saturated || rate != summed;
    end

    // fourth update out of range
    if (steps[SOLVE_ITERATIONS-1].clamped && reason == SOLVE_OK)
      reason = SOLVE_CLAMPED;
    success = reason == SOLVE_OK;
    if (success)
      new_rate = rate;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
