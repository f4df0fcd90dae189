// Benchmark tick solver

module tick_solver #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  // tick port
  input  logic                   tick_valid,
  input  logic [95:0]            tick_data,

  // benchmark table
  output logic                   bench_request,
  output logic                   bench_write,
  output logic [6:0]             bench_address,
  output logic [63:0]            bench_wdata,
  input  logic                   bench_grant,
  input  logic                   bench_rvalid,
  input  logic [63:0]            bench_rdata,

  // terms table
  output logic                   terms_request,
  output logic [9:0]             terms_address,
  input  logic                   terms_grant,
  input  logic                   terms_rvalid,
  input  logic [127:0]           terms_rdata,

  // accrual unit through the dispatcher
  output logic                   solver_accrual_valid,
  output logic [23:0]            solver_accrual_coupon,
  output logic [1:0]             solver_accrual_frequency,
  output logic [8:0]             solver_accrual_difference,
  output logic [27:0]            solver_accrual_reciprocal,
  output logic [4:0]             solver_accrual_id,
  input  logic                   solver_accrual_ready,
  input  logic                   accrual_out_valid,
  input  logic [39:0]            accrual_out_coupon,
  input  logic [32:0]            accrual_out_remaining,
  input  logic [39:0]            accrual_out_interest,
  input  logic                   accrual_out_error,
  input  logic [4:0]             accrual_out_id,

  // reciprocal unit through the dispatcher
  output logic                   solver_recip_valid,
  output logic [55:0]            solver_recip_value,
  output logic [4:0]             solver_recip_id,
  input  logic                   solver_recip_ready,
  input  logic                   recip_out_valid,
  input  logic [36:0]            recip_out_recip,
  input  logic [5:0]             recip_out_lead,
  input  logic [4:0]             recip_out_id,

  // held lane slots
  output logic                   solver_hold,
  input  logic                   solver_slots_held,
  output logic [3:0]             pass_valid,
  input  logic [3:0]             pass_taken,
  output logic [3:0][31:0]       pass_mult,
  output logic [3:0][7:0]        pass_steps,
  output logic [3:0][41:0]       pass_first,
  output logic [3:0][47:0]       pass_coef,
  output logic [3:0][39:0]       pass_dec,
  output logic [3:0]             pass_scaled,

  // lane results
  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0]       lane_result_request,
  input  logic [LANES-1:0][4:0]  lane_result_id,
  input  logic [LANES-1:0][40:0] lane_result_value,
  input  logic [LANES-1:0]       lane_result_overflow,

  // ring writes to the benchmark table
  input  logic                   bench_write_event,
  input  logic [6:0]             bench_write_index,

  // counter events
  output logic                   count_tick_received,
  output logic                   count_tick_solved,
  output logic                   count_tick_dropped,
  output logic                   count_tick_cancelled,
  output logic                   count_tick_failed
);

  localparam logic [39:0] REDEMPTION = 40'h64_0000_0000;
  localparam logic [35:0] RATE_MIN = 36'h0_0010_0000;
  localparam logic [35:0] RATE_MAX = 36'h7_FFFF_FFFF;

  localparam logic [4:0] ID_ACCRUAL = 5'b10000;
  localparam logic [4:0] ID_DISCOUNT = 5'b10000;
  localparam logic [4:0] ID_FIRST_DISCOUNT = 5'b10001;
  localparam logic [4:0] ID_SLOPE = 5'b10010;

  // multiplier tags
  localparam logic [3:0] TAG_FIRST2 = 4'd0;
  localparam logic [3:0] TAG_FIRST3 = 4'd1;
  localparam logic [3:0] TAG_COEF2 = 4'd2;
  localparam logic [3:0] TAG_COEF3 = 4'd3;
  localparam logic [3:0] TAG_RATE = 4'd4;
  localparam logic [3:0] TAG_FIRST_RATE = 4'd5;
  localparam logic [3:0] TAG_SQUARE = 4'd6;
  localparam logic [3:0] TAG_POWER = 4'd7;
  localparam logic [3:0] TAG_REMAINING = 4'd8;
  localparam logic [3:0] TAG_JOIN_LOW = 4'd9;
  localparam logic [3:0] TAG_JOIN_HIGH = 4'd10;
  localparam logic [3:0] TAG_PRICE = 4'd11;
  localparam logic [3:0] TAG_SLOPE = 4'd12;
  localparam logic [3:0] TAG_SLOPE_PRICE = 4'd13;
  localparam logic [3:0] TAG_SCALE = 4'd14;
  localparam logic [3:0] TAG_DELTA = 4'd15;

  // solve states
  typedef enum logic [5:0] {
    IDLE,
    BENCH_READ,
    BENCH_WAIT,
    TERMS_READ,
    TERMS_WAIT,
    CHECK,
    ACCRUAL_SEND,
    ACCRUAL_WAIT,
    SETUP,
    SETUP_FIRST2,
    SETUP_FIRST3,
    SETUP_COEF2,
    SETUP_COEF3,
    RATE,
    RATE_WAIT,
    RATE_SEND,
    FIRST_WAIT,
    FIRST_SEND,
    FACTOR_WAIT,
    SQUARE,
    POWER_STEP,
    POWER_WAIT,
    REMAINING,
    PASS_WAIT,
    JOIN_LOW,
    JOIN_HIGH,
    JOIN_WAIT,
    PRICE,
    SLOPE,
    SLOPE_PRICE,
    SLOPE_WAIT,
    SCALE,
    SCALE_WAIT,
    SCALE_SEND,
    RECIP_WAIT,
    DELTA,
    DELTA_WAIT,
    UPDATE,
    NEXT,
    FINISH,
    WRITE
  } state_t;

  state_t     state;
  logic [1:0] iteration;
  logic       failed;
  logic       clamped;
  logic [2:0] power_index;
  logic       power_multiply;

  // Rate constant G of a frequency code
  function automatic logic [36:0] rate_constant(input logic [1:0] code);
    case (code)
      2'd0: return 37'h10_0000_0000;
      2'd1: return 37'h08_0000_0000;
      2'd2: return 37'h04_0000_0000;
      default: return 37'd5726623061;
    endcase
  endfunction

  // Round a reciprocal to a discount factor, rne(r, p - 30)
  function automatic logic [37:0] factor_round(input logic [36:0] recip, input logic [5:0] lead);
    logic [5:0]  shift;
    logic [37:0] shifted;
    logic [36:0] mask;
    logic        sticky;
    logic        round_up;
    shift = lead - 6'd30;
    shifted = {recip, 1'b0} >> shift;
    mask = ~({37{1'b1}} << shift) >> 1;
    sticky = |(recip & mask);
    round_up = shifted[0] & (sticky | shifted[1]);
    return {1'b0, shifted[37:1]} + 38'(round_up);
  endfunction

  // capture the tick port
  logic        tick_seen;
  logic [70:0] tick_word;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tick_seen <= 1'b0;
    end
    else begin
      tick_seen <= tick_valid;
    end
    tick_word <= tick_data[70:0];
  end

  assign count_tick_received = tick_seen;

  // Tick queue of four slots. A slot frees as soon as its tick is taken or cancelled, and pair
  // order bits keep the arrival order among the slots.
  logic [3:0]       slot_valid;
  logic [3:0][70:0] slot_tick;
  logic [5:0]       slot_order;
  logic [3:0]       slot_free;
  logic [3:0]       slot_insert;
  logic [3:0]       slot_head;
  logic [3:0]       slot_cancel;
  logic [3:0]       slot_take;
  logic [70:0]      head_tick;
  logic             head_found;
  logic             queue_full;
  logic             take;

  // Slot i came before slot j, from the order bit of the pair
  function automatic logic slot_before(input logic [5:0] order, input int i, input int j);
    int low;
    int high;
    logic [2:0] pair;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    pair = 3'((low == 0) ? high - 1 : (low == 1) ? high + 1 : 5);
    return (i < j) ? order[pair] : ~order[pair];
  endfunction

  assign queue_full = &slot_valid;

  // pick the lowest free slot
  always_comb begin
    slot_free = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_free = 4'b0001 << slot;
      end
    end
  end

  assign slot_insert = (tick_seen & ~queue_full) ? slot_free : 4'b0000;

  // find the oldest slot
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_head[slot] = slot_valid[slot];
      for (int other = 0; other < 4; other++) begin
        if (other != slot && slot_valid[other] && !slot_before(slot_order, slot, other)) begin
          slot_head[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    head_tick = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_head[slot]) begin
        head_tick = slot_tick[slot];
      end
    end
  end

  assign head_found = |slot_head;

  // cancel slots of a benchmark that the ring writes
  for (genvar slot = 0; slot < 4; slot++) begin : slots
    assign slot_cancel[slot] = slot_valid[slot] & bench_write_event & (slot_tick[slot][6:0] == bench_write_index);

    data_register #(
      .WIDTH (71)
    ) u_tick (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (slot_insert[slot]),
      .next    (tick_word),
      .value   (slot_tick[slot])
    );
  end

  // A head that the ring cancels in this cycle is not taken.
  assign take = (state == IDLE) & head_found & ~(|(slot_head & slot_cancel));
  assign slot_take = take ? slot_head : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_order <= '0;
    end
    else begin
      slot_valid <= (slot_valid & ~slot_cancel & ~slot_take) | slot_insert;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_insert[slot]) begin
          for (int other = 0; other < 4; other++) begin
            if (other < slot) begin
              slot_order[(other == 0) ? slot - 1 : (other == 1) ? slot + 1 : 5] <= 1'b1;
            end
            if (other > slot) begin
              slot_order[(slot == 0) ? other - 1 : (slot == 1) ? other + 1 : 5] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // solve context
  logic [6:0]  tick_bench;
  logic [31:0] tick_price;
  logic [15:0] tick_settle;
  logic [15:0] tick_settle3;

  data_register #(
    .WIDTH (71)
  ) u_context (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (take),
    .next    (head_tick),
    .value   ({tick_settle3, tick_settle, tick_price, tick_bench})
  );

  // Cancel the tick in flight. Every cancelled tick is counted once, one a cycle.
  logic       cancelled;
  logic       context_cancel;
  logic [2:0] cancel_pending;

  assign context_cancel = bench_write_event & (state != IDLE) & ~cancelled & (tick_bench == bench_write_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_pending <= '0;
      count_tick_cancelled <= 1'b0;
    end
    else begin
      cancel_pending <= cancel_pending
                      + 3'($countones(slot_cancel))
                      + 3'(context_cancel)
                      - 3'(cancel_pending != 3'd0);
      count_tick_cancelled <= cancel_pending != 3'd0;
    end
  end

  // multiplier
  logic        mult_valid;
  logic [53:0] mult_a;
  logic [36:0] mult_b;
  logic [5:0]  mult_shift;
  logic [3:0]  mult_tag;
  logic        mult_busy;
  logic        product_valid;
  logic [53:0] product;
  logic        product_overflow;
  logic [3:0]  product_tag;

  solver_multiplier u_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (mult_valid),
    .in_a         (mult_a),
    .in_b         (mult_b),
    .in_shift     (mult_shift),
    .in_tag       (mult_tag),
    .busy         (mult_busy),
    .out_valid    (product_valid),
    .out_value    (product),
    .out_overflow (product_overflow),
    .out_tag      (product_tag)
  );

  // product awaited in a wait state
  logic [3:0] wait_tag;
  logic       result_ready;

  always_comb begin
    case (state)
      FIRST_WAIT: wait_tag = TAG_FIRST_RATE;
      POWER_WAIT: wait_tag = TAG_POWER;
      SLOPE_WAIT: wait_tag = TAG_SLOPE_PRICE;
      SCALE_WAIT: wait_tag = TAG_SCALE;
      DELTA_WAIT: wait_tag = TAG_DELTA;
      default: wait_tag = TAG_RATE;
    endcase
  end

  assign result_ready = product_valid & (product_tag == wait_tag);

  // benchmark entry
  logic        bench_capture;
  logic [9:0]  bond;
  logic [35:0] rate;
  logic [35:0] rate_next;
  logic        rate_load;

  assign bench_capture = (state == BENCH_WAIT) & bench_rvalid;

  data_register #(
    .WIDTH (10)
  ) u_bond (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (bench_capture),
    .next    (bench_rdata[45:36]),
    .value   (bond)
  );

  // terms and day difference
  logic        terms_capture;
  logic        day_count;
  logic [15:0] settle_day;
  logic [15:0] previous_day;
  logic [16:0] difference_full;
  logic [7:0]  periods_full;
  logic        terms_bad;
  logic [23:0] coupon_annual;
  logic [1:0]  frequency;
  logic [6:0]  periods;
  logic [8:0]  difference;
  logic [27:0] reciprocal;
  logic        terms_fail;

  assign terms_capture = (state == TERMS_WAIT) & terms_rvalid;
  assign day_count = terms_rdata[26];
  assign settle_day = day_count ? tick_settle3 : tick_settle;
  assign previous_day = day_count ? terms_rdata[66:51] : terms_rdata[50:35];
  assign difference_full = {1'b0, settle_day} - {1'b0, previous_day};
  assign periods_full = terms_rdata[34:27];
  assign terms_bad = difference_full[16]
                   | (difference_full[15:0] >= {7'd0, terms_rdata[75:67]})
                   | (periods_full == 8'd0)
                   | (periods_full > 8'd64);

  data_register #(
    .WIDTH (24 + 2 + 7 + 9 + 28 + 1)
  ) u_terms (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (terms_capture),
    .next    ({terms_rdata[23:0], terms_rdata[25:24], periods_full[6:0], difference_full[8:0],
               terms_rdata[103:76], terms_bad}),
    .value   ({coupon_annual, frequency, periods, difference, reciprocal, terms_fail})
  );

  assign solver_accrual_coupon = coupon_annual;
  assign solver_accrual_frequency = frequency;
  assign solver_accrual_difference = difference;
  assign solver_accrual_reciprocal = reciprocal;
  assign solver_accrual_id = ID_ACCRUAL;

  // accrual results and the dirty target
  logic        accrual_capture;
  logic [39:0] coupon;
  logic [32:0] remaining;
  logic [40:0] target;
  logic        accrual_fail;

  assign accrual_capture = (state == ACCRUAL_WAIT) & accrual_out_valid & (accrual_out_id == ID_ACCRUAL);

  data_register #(
    .WIDTH (40 + 33 + 41 + 1)
  ) u_accrual (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (accrual_capture),
    .next    ({accrual_out_coupon, accrual_out_remaining, {1'b0, tick_price, 8'd0} + {1'b0, accrual_out_interest},
               accrual_out_error}),
    .value   ({coupon, remaining, target, accrual_fail})
  );

  // pass sizes and the fixed pass contexts
  logic [6:0]  half;
  logic [6:0]  low_slope_steps;
  logic [6:0]  high_slope_steps;
  logic [2:0]  power_lead;
  logic [40:0] coupon_redemption;
  logic [6:0]  half_reg;
  logic [6:0]  high_price_steps;
  logic [6:0]  low_slope_reg;
  logic [6:0]  high_slope_reg;
  logic [2:0]  power_lead_reg;
  logic [40:0] coupon_redemption_reg;
  logic [7:0]  half_bits;

  assign half = (periods + 7'd1) >> 1;
  assign low_slope_steps = (periods - 7'd1 < half) ? periods - 7'd1 : half;
  assign high_slope_steps = (periods - 7'd1 > half) ? periods - 7'd1 - half : 7'd0;
  assign coupon_redemption = {1'b0, coupon} + {1'b0, REDEMPTION};

  always_comb begin
    power_lead = 3'd0;
    for (int position = 1; position < 7; position++) begin
      if (half[position]) begin
        power_lead = 3'(position);
      end
    end
  end

  data_register #(
    .WIDTH (7 + 7 + 7 + 7 + 3 + 41)
  ) u_setup (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (state == SETUP),
    .next    ({half, periods - half, low_slope_steps, high_slope_steps, power_lead, coupon_redemption}),
    .value   ({half_reg, high_price_steps, low_slope_reg, high_slope_reg, power_lead_reg, coupon_redemption_reg})
  );

  assign half_bits = {1'b0, half_reg};

  logic [41:0] low_slope_first;
  logic [41:0] high_slope_first;
  logic [47:0] low_slope_coef;
  logic [47:0] high_slope_coef;

  data_register #(
    .WIDTH (42)
  ) u_low_slope_first (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_FIRST2)),
    .next    (product[41:0]),
    .value   (low_slope_first)
  );

  data_register #(
    .WIDTH (42)
  ) u_high_slope_first (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_FIRST3)),
    .next    (product[41:0]),
    .value   (high_slope_first)
  );

  data_register #(
    .WIDTH (48)
  ) u_low_slope_coef (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_COEF2)),
    .next    (product[47:0]),
    .value   (low_slope_coef)
  );

  data_register #(
    .WIDTH (48)
  ) u_high_slope_coef (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_COEF3)),
    .next    (product[47:0]),
    .value   (high_slope_coef)
  );

  // factors from the reciprocal unit
  logic        discount_arrive;
  logic        first_discount_arrive;
  logic [37:0] factor;
  logic        factor_bad;
  logic [31:0] discount;
  logic [31:0] first_discount;
  logic        first_discount_valid;

  // A factor of 0 or 2^32 and above fails the tick, as in request pricing.
  assign factor = factor_round(recip_out_recip, recip_out_lead);
  assign factor_bad = (factor == 38'd0) | (factor[37:32] != 6'd0);
  assign discount_arrive = (state == FACTOR_WAIT) & recip_out_valid & (recip_out_id == ID_DISCOUNT);
  assign first_discount_arrive = recip_out_valid & (recip_out_id == ID_FIRST_DISCOUNT);

  data_register #(
    .WIDTH (32)
  ) u_discount (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (discount_arrive),
    .next    (factor[31:0]),
    .value   (discount)
  );

  data_register #(
    .WIDTH (32)
  ) u_first_discount (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (first_discount_arrive),
    .next    (factor[31:0]),
    .value   (first_discount)
  );

  // products kept over an iteration
  logic [31:0] discount_square;
  logic [31:0] power;
  logic [31:0] first_remaining;
  logic [39:0] slope_part;
  logic [52:0] slope_sum;

  data_register #(
    .WIDTH (32)
  ) u_discount_square (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_SQUARE)),
    .next    (product[31:0]),
    .value   (discount_square)
  );

  data_register #(
    .WIDTH (32)
  ) u_power (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (discount_arrive | (product_valid & (product_tag == TAG_POWER))),
    .next    (discount_arrive ? factor[31:0] : product[31:0]),
    .value   (power)
  );

  data_register #(
    .WIDTH (32)
  ) u_first_remaining (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_REMAINING)),
    .next    (product[31:0]),
    .value   (first_remaining)
  );

  data_register #(
    .WIDTH (40)
  ) u_slope_part (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_SLOPE)),
    .next    (product[39:0]),
    .value   (slope_part)
  );

  data_register #(
    .WIDTH (53)
  ) u_slope_sum (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_SLOPE_PRICE)),
    .next    ({1'b0, slope_part, 12'd0} + product[52:0]),
    .value   (slope_sum)
  );

  // pass results and the joins
  logic [3:0][39:0] pass_sum;
  logic [3:0]       pass_load;
  logic [3:0][39:0] pass_next;
  logic [3:0]       pass_pending;
  logic [3:0]       result_pending;
  logic [3:0]       result_arrive;
  logic [3:0]       result_overflow;
  logic [40:0]      join_sum;
  logic             join_saturated;
  logic             passes_done;

  assign join_sum = {1'b0, (product_tag == TAG_JOIN_LOW) ? pass_sum[0] : pass_sum[2]} + product[40:0];
  assign join_saturated = join_sum[40] | (product[53:41] != 13'd0) | product_overflow;

  always_comb begin
    result_arrive = '0;
    result_overflow = '0;
    pass_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_result_valid[lane] && !lane_result_request[lane]) begin
        result_arrive[lane_result_id[lane][1:0]] = 1'b1;
        result_overflow[lane_result_id[lane][1:0]] = lane_result_overflow[lane];
        pass_next[lane_result_id[lane][1:0]] = lane_result_value[lane][39:0];
      end
    end
    for (int pass = 0; pass < 4; pass++) begin
      pass_load[pass] = result_arrive[pass];
      if (discount_arrive && pass_steps[pass] == 8'd0) begin
        pass_load[pass] = 1'b1;
      end
    end
    if (product_valid && (product_tag == TAG_JOIN_LOW)) begin
      pass_load[0] = 1'b1;
      pass_next[0] = join_saturated ? 40'hFF_FFFF_FFFF : join_sum[39:0];
    end
    if (product_valid && (product_tag == TAG_JOIN_HIGH)) begin
      pass_load[2] = 1'b1;
      pass_next[2] = join_saturated ? 40'hFF_FFFF_FFFF : join_sum[39:0];
    end
  end

  for (genvar pass = 0; pass < 4; pass++) begin : passes
    data_register #(
      .WIDTH (40)
    ) u_sum (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (pass_load[pass]),
      .next    (pass_next[pass]),
      .value   (pass_sum[pass])
    );
  end

  // Offer the passes to the held slots. A pass of no steps is not offered and reads zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_pending <= '0;
      pass_valid <= '0;
      result_pending <= '0;
    end
    else begin
      for (int pass = 0; pass < 4; pass++) begin
        if (discount_arrive) begin
          pass_pending[pass] <= pass_steps[pass] != 8'd0;
          result_pending[pass] <= pass_steps[pass] != 8'd0;
        end
        else begin
          if (pass_pending[pass] && solver_slots_held) begin
            pass_pending[pass] <= 1'b0;
            pass_valid[pass] <= 1'b1;
          end
          if (pass_valid[pass] && pass_taken[pass]) begin
            pass_valid[pass] <= 1'b0;
          end
          if (result_arrive[pass]) begin
            result_pending[pass] <= 1'b0;
          end
        end
      end
    end
  end

  assign passes_done = ~|{pass_pending, pass_valid, result_pending};

  assign pass_mult = {4{discount}};
  assign pass_steps[0] = {1'b0, half_reg};
  assign pass_steps[1] = {1'b0, high_price_steps};
  assign pass_steps[2] = {1'b0, low_slope_reg};
  assign pass_steps[3] = {1'b0, high_slope_reg};
  assign pass_first[0] = (periods == 7'd1) ? {1'b0, coupon_redemption_reg} : {2'b0, coupon};
  assign pass_first[1] = {1'b0, coupon_redemption_reg};
  assign pass_first[2] = low_slope_first;
  assign pass_first[3] = high_slope_first;
  assign pass_coef[0] = {8'd0, coupon};
  assign pass_coef[1] = {8'd0, coupon};
  assign pass_coef[2] = low_slope_coef;
  assign pass_coef[3] = high_slope_coef;
  assign pass_dec[0] = '0;
  assign pass_dec[1] = '0;
  assign pass_dec[2] = coupon;
  assign pass_dec[3] = coupon;
  assign pass_scaled = 4'b1100;

  // price error, scaled by the frequency
  logic signed [41:0] price_error;
  logic [41:0]        error_magnitude;
  logic [45:0]        error_scaled;
  logic [45:0]        scaled_error;
  logic               error_negative;

  data_register #(
    .WIDTH (42)
  ) u_price_error (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_PRICE)),
    .next    ({2'b0, product[39:0]} - {1'b0, target}),
    .value   (price_error)
  );

  assign error_magnitude = price_error[41] ? -price_error : price_error;

  always_comb begin
    case (frequency)
      2'd0: error_scaled = {4'd0, error_magnitude};
      2'd1: error_scaled = {3'd0, error_magnitude, 1'b0};
      2'd2: error_scaled = {2'd0, error_magnitude, 2'b0};
      default: error_scaled = {1'b0, error_magnitude, 3'b0} + {2'd0, error_magnitude, 2'b0};
    endcase
  end

  data_register #(
    .WIDTH (46 + 1)
  ) u_scaled_error (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (state == SCALE),
    .next    ({error_scaled, price_error[41]}),
    .value   ({scaled_error, error_negative})
  );

  // reciprocal of the slope
  logic [36:0] slope_recip;
  logic [5:0]  slope_lead;
  logic        slope_arrive;

  assign slope_arrive = (state == RECIP_WAIT) & recip_out_valid & (recip_out_id == ID_SLOPE);

  data_register #(
    .WIDTH (37 + 6)
  ) u_slope_recip (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (slope_arrive),
    .next    ({recip_out_recip, recip_out_lead}),
    .value   ({slope_recip, slope_lead})
  );

  // step, limited to the 36-bit signed range
  logic [35:0] step_next;
  logic        step_limited;
  logic [35:0] step;
  logic        step_saturated;

  always_comb begin
    if (!error_negative) begin
      step_limited = product_overflow | (product > 54'h7_FFFF_FFFF);
      step_next = step_limited ? 36'h7_FFFF_FFFF : product[35:0];
    end
    else begin
      step_limited = product_overflow | (product > 54'h8_0000_0000);
      step_next = step_limited ? 36'h8_0000_0000 : -product[35:0];
    end
  end

  data_register #(
    .WIDTH (36 + 1)
  ) u_step (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid & (product_tag == TAG_DELTA)),
    .next    ({step_next, step_limited}),
    .value   ({step, step_saturated})
  );

  // update and clamp the rate
  logic [36:0] rate_sum;
  logic        sum_saturated;
  logic [35:0] rate_summed;
  logic [35:0] rate_clamped;
  logic        update_clamped;

  assign rate_sum = {rate[35], rate} + {step[35], step};
  assign sum_saturated = rate_sum[36] != rate_sum[35];
  assign rate_summed = sum_saturated ? (rate_sum[36] ? 36'h8_0000_0000 : RATE_MAX) : rate_sum[35:0];
  assign rate_clamped = ($signed(rate_summed) < $signed(RATE_MIN)) ? RATE_MIN : rate_summed;
  assign update_clamped = step_saturated | sum_saturated | (rate_clamped != rate_summed);

  // The first rate is the benchmark yield, clamped.
  always_comb begin
    if (state == BENCH_WAIT) begin
      rate_next = ($signed(bench_rdata[35:0]) < $signed(RATE_MIN)) ? RATE_MIN : bench_rdata[35:0];
    end
    else begin
      rate_next = rate_clamped;
    end
  end

  assign rate_load = bench_capture | (state == UPDATE);

  data_register #(
    .WIDTH (36)
  ) u_rate (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (rate_load),
    .next    (rate_next),
    .value   (rate)
  );

  // reciprocal requests
  logic        recip_send;
  logic [55:0] recip_next;
  logic [4:0]  recip_id_next;

  always_comb begin
    recip_send = 1'b0;
    recip_next = '0;
    recip_id_next = ID_DISCOUNT;
    case (state)
      RATE_SEND: begin
        recip_send = ~solver_recip_valid;
        recip_next = 56'h4_0000_0000 + {19'd0, product[36:0]};
        recip_id_next = ID_DISCOUNT;
      end
      FIRST_SEND: begin
        recip_send = ~solver_recip_valid;
        recip_next = 56'h4_0000_0000 + {19'd0, product[36:0]};
        recip_id_next = ID_FIRST_DISCOUNT;
      end
      SCALE_SEND: begin
        recip_send = ~solver_recip_valid;
        recip_next = {3'd0, product[52:0]};
        recip_id_next = ID_SLOPE;
      end
      default: begin
        recip_send = 1'b0;
      end
    endcase
  end

  data_register #(
    .WIDTH (56 + 5)
  ) u_recip_request (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (recip_send),
    .next    ({recip_next, recip_id_next}),
    .value   ({solver_recip_value, solver_recip_id})
  );

  // multiplier operands by state
  always_comb begin
    mult_valid = 1'b1;
    mult_a = '0;
    mult_b = '0;
    mult_shift = 6'd32;
    mult_tag = TAG_RATE;
    case (state)
      // For N of 2 and 3 the redemption term lies in the low derivative half, because the high one
      // has no steps.
      SETUP_FIRST2: begin
        mult_a = (periods <= 7'd3) ? 54'(coupon_redemption_reg) : 54'(coupon);
        mult_b = 37'(low_slope_reg);
        mult_shift = 6'd12;
        mult_tag = TAG_FIRST2;
      end
      SETUP_FIRST3: begin
        mult_a = 54'(coupon_redemption_reg);
        mult_b = 37'(periods - 7'd1);
        mult_shift = 6'd12;
        mult_tag = TAG_FIRST3;
      end
      SETUP_COEF2: begin
        mult_a = 54'(coupon);
        mult_b = (low_slope_reg == 7'd0) ? 37'd0 : 37'(low_slope_reg - 7'd1);
        mult_shift = 6'd0;
        mult_tag = TAG_COEF2;
      end
      SETUP_COEF3: begin
        mult_a = 54'(coupon);
        mult_b = (periods < 7'd2) ? 37'd0 : 37'(periods - 7'd2);
        mult_shift = 6'd0;
        mult_tag = TAG_COEF3;
      end
      RATE: begin
        mult_a = 54'(rate);
        mult_b = rate_constant(frequency);
        mult_shift = 6'd34;
        mult_tag = TAG_RATE;
      end
      RATE_SEND: begin
        mult_valid = ~solver_recip_valid;
        mult_a = 54'(remaining);
        mult_b = product[36:0];
        mult_tag = TAG_FIRST_RATE;
      end
      SQUARE: begin
        mult_a = 54'(discount);
        mult_b = 37'(discount);
        mult_tag = TAG_SQUARE;
      end
      POWER_STEP: begin
        mult_valid = power_index != 3'd0;
        mult_a = 54'(power);
        mult_b = power_multiply ? 37'(discount) : 37'(power);
        mult_tag = TAG_POWER;
      end
      REMAINING: begin
        mult_valid = first_discount_valid;
        mult_a = 54'(remaining);
        mult_b = 37'(first_discount);
        mult_tag = TAG_REMAINING;
      end
      JOIN_LOW: begin
        mult_a = 54'(pass_sum[1]);
        mult_b = 37'(power);
        mult_tag = TAG_JOIN_LOW;
      end
      JOIN_HIGH: begin
        mult_a = 54'(pass_sum[3]);
        mult_b = 37'(power);
        mult_tag = TAG_JOIN_HIGH;
      end
      PRICE: begin
        mult_a = 54'(pass_sum[0]);
        mult_b = 37'(first_discount);
        mult_tag = TAG_PRICE;
      end
      SLOPE: begin
        mult_a = 54'(pass_sum[2]);
        mult_b = 37'(discount_square);
        mult_tag = TAG_SLOPE;
      end
      SLOPE_PRICE: begin
        mult_a = 54'(pass_sum[0]);
        mult_b = 37'(first_remaining);
        mult_tag = TAG_SLOPE_PRICE;
      end
      SCALE: begin
        mult_a = 54'(slope_sum);
        mult_b = 37'(first_discount);
        mult_tag = TAG_SCALE;
      end
      DELTA: begin
        mult_a = 54'(scaled_error);
        mult_b = slope_recip;
        mult_shift = 6'd4 + slope_lead;
        mult_tag = TAG_DELTA;
      end
      default: begin
        mult_valid = 1'b0;
      end
    endcase
  end

  // solve sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      iteration <= '0;
      failed <= 1'b0;
      clamped <= 1'b0;
      cancelled <= 1'b0;
      power_index <= '0;
      power_multiply <= 1'b0;
      first_discount_valid <= 1'b0;
      bench_request <= 1'b0;
      bench_write <= 1'b0;
      terms_request <= 1'b0;
      solver_accrual_valid <= 1'b0;
      solver_recip_valid <= 1'b0;
      count_tick_solved <= 1'b0;
      count_tick_failed <= 1'b0;
    end
    else begin
      count_tick_solved <= 1'b0;
      count_tick_failed <= 1'b0;

      if (context_cancel) begin
        cancelled <= 1'b1;
      end

      if (solver_recip_valid && solver_recip_ready) begin
        solver_recip_valid <= 1'b0;
      end
      if (recip_send) begin
        solver_recip_valid <= 1'b1;
      end

      if (first_discount_arrive) begin
        first_discount_valid <= 1'b1;
        if (factor_bad) begin
          failed <= 1'b1;
        end
      end

      if (|(result_arrive & result_overflow)) begin
        failed <= 1'b1;
      end

      if (product_valid && (product_tag == TAG_JOIN_LOW || product_tag == TAG_JOIN_HIGH) && join_saturated) begin
        failed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            iteration <= '0;
            failed <= 1'b0;
            clamped <= 1'b0;
            cancelled <= 1'b0;
            bench_request <= 1'b1;
            bench_write <= 1'b0;
            state <= BENCH_READ;
          end
        end
        BENCH_READ: begin
          if (bench_grant) begin
            bench_request <= 1'b0;
            state <= BENCH_WAIT;
          end
        end
        BENCH_WAIT: begin
          if (bench_rvalid) begin
            terms_request <= 1'b1;
            state <= TERMS_READ;
          end
        end
        TERMS_READ: begin
          if (terms_grant) begin
            terms_request <= 1'b0;
            state <= TERMS_WAIT;
          end
        end
        TERMS_WAIT: begin
          if (terms_rvalid) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (terms_fail || cancelled) begin
            failed <= failed | terms_fail;
            state <= FINISH;
          end
          else begin
            solver_accrual_valid <= 1'b1;
            state <= ACCRUAL_SEND;
          end
        end
        ACCRUAL_SEND: begin
          if (solver_accrual_ready) begin
            solver_accrual_valid <= 1'b0;
            state <= ACCRUAL_WAIT;
          end
        end
        ACCRUAL_WAIT: begin
          if (accrual_capture) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (accrual_fail || cancelled) begin
            failed <= failed | accrual_fail;
            state <= FINISH;
          end
          else begin
            state <= SETUP_FIRST2;
          end
        end
        SETUP_FIRST2: begin
          state <= SETUP_FIRST3;
        end
        SETUP_FIRST3: begin
          state <= SETUP_COEF2;
        end
        SETUP_COEF2: begin
          state <= SETUP_COEF3;
        end
        SETUP_COEF3: begin
          state <= RATE;
        end
        RATE: begin
          first_discount_valid <= 1'b0;
          state <= RATE_WAIT;
        end
        RATE_WAIT: begin
          if (result_ready) begin
            state <= RATE_SEND;
          end
        end
        RATE_SEND: begin
          if (recip_send) begin
            state <= FIRST_WAIT;
          end
        end
        FIRST_WAIT: begin
          if (result_ready) begin
            state <= FIRST_SEND;
          end
        end
        FIRST_SEND: begin
          if (recip_send) begin
            state <= FACTOR_WAIT;
          end
        end
        FACTOR_WAIT: begin
          if (discount_arrive) begin
            if (factor_bad) begin
              failed <= 1'b1;
            end
            power_index <= power_lead_reg;
            power_multiply <= 1'b0;
            state <= SQUARE;
          end
        end
        SQUARE: begin
          state <= POWER_STEP;
        end
        POWER_STEP: begin
          if (power_index == 3'd0) begin
            state <= REMAINING;
          end
          else begin
            state <= POWER_WAIT;
          end
        end
        POWER_WAIT: begin
          if (result_ready) begin
            if (!power_multiply && half_bits[power_index - 3'd1]) begin
              power_multiply <= 1'b1;
            end
            else begin
              power_multiply <= 1'b0;
              power_index <= power_index - 3'd1;
            end
            state <= POWER_STEP;
          end
        end
        REMAINING: begin
          if (first_discount_valid) begin
            state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (passes_done && !mult_busy) begin
            state <= JOIN_LOW;
          end
        end
        JOIN_LOW: begin
          state <= JOIN_HIGH;
        end
        JOIN_HIGH: begin
          state <= JOIN_WAIT;
        end
        JOIN_WAIT: begin
          if (product_valid && product_tag == TAG_JOIN_LOW) begin
            state <= PRICE;
          end
        end
        PRICE: begin
          state <= SLOPE;
        end
        SLOPE: begin
          state <= SLOPE_PRICE;
        end
        SLOPE_PRICE: begin
          state <= SLOPE_WAIT;
        end
        SLOPE_WAIT: begin
          if (result_ready) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= SCALE_WAIT;
        end
        SCALE_WAIT: begin
          if (result_ready) begin
            if (product == 54'd0 && !product_overflow) begin
              failed <= 1'b1;
              state <= NEXT;
            end
            else begin
              state <= SCALE_SEND;
            end
          end
        end
        SCALE_SEND: begin
          if (recip_send) begin
            state <= RECIP_WAIT;
          end
        end
        RECIP_WAIT: begin
          if (slope_arrive) begin
            state <= DELTA;
          end
        end
        DELTA: begin
          state <= DELTA_WAIT;
        end
        DELTA_WAIT: begin
          if (result_ready) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          clamped <= update_clamped;
          state <= NEXT;
        end
        NEXT: begin
          if (failed || cancelled || iteration == 2'd3) begin
            state <= FINISH;
          end
          else begin
            iteration <= iteration + 2'd1;
            state <= RATE;
          end
        end
        FINISH: begin
          if (cancelled || context_cancel) begin
            state <= IDLE;
          end
          else if (failed || clamped) begin
            count_tick_failed <= 1'b1;
            state <= IDLE;
          end
          else begin
            bench_request <= 1'b1;
            bench_write <= 1'b1;
            state <= WRITE;
          end
        end
        // A ring write takes the table before the write-back and cancels it in the same cycle.
        WRITE: begin
          if (context_cancel) begin
            bench_request <= 1'b0;
            bench_write <= 1'b0;
            state <= IDLE;
          end
          else if (bench_grant) begin
            bench_request <= 1'b0;
            bench_write <= 1'b0;
            count_tick_solved <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bench_address = tick_bench;
  assign bench_wdata = {18'd0, bond, rate};
  assign terms_address = bond;

  // drops and the slot hold
  always_ff @(posedge clk) begin
    if (reset) begin
      count_tick_dropped <= 1'b0;
      solver_hold <= 1'b0;
    end
    else begin
      count_tick_dropped <= tick_seen & queue_full;
      solver_hold <= (|slot_valid) | (state != IDLE);
    end
  end

endmodule
