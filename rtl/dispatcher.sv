// Request dispatcher

module dispatcher #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // request store
  input  logic                   record_valid,
  input  logic [127:0]           record,
  output logic                   record_ready,

  // benchmark table
  output logic                   dispatch_request,
  output logic [6:0]             dispatch_address,
  input  logic                   dispatch_grant,
  input  logic                   dispatch_rvalid,
  input  logic [63:0]            dispatch_rdata,

  // accrual unit
  output logic                   accrual_in_valid,
  output logic [23:0]            accrual_in_coupon,
  output logic [1:0]             accrual_in_frequency,
  output logic [8:0]             accrual_in_difference,
  output logic [27:0]            accrual_in_reciprocal,
  output logic [4:0]             accrual_in_id,
  input  logic                   accrual_out_valid,
  input  logic [39:0]            accrual_out_coupon,
  input  logic [32:0]            accrual_out_remaining,
  input  logic [39:0]            accrual_out_interest,
  input  logic                   accrual_out_error,
  input  logic [4:0]             accrual_out_id,

  // solver share of the accrual unit
  input  logic                   solver_accrual_valid,
  input  logic [23:0]            solver_accrual_coupon,
  input  logic [1:0]             solver_accrual_frequency,
  input  logic [8:0]             solver_accrual_difference,
  input  logic [27:0]            solver_accrual_reciprocal,
  input  logic [4:0]             solver_accrual_id,
  output logic                   solver_accrual_ready,

  // reciprocal unit
  output logic                   recip_in_valid,
  output logic [55:0]            recip_in_value,
  output logic [4:0]             recip_in_id,
  input  logic                   recip_out_valid,
  input  logic [36:0]            recip_out_recip,
  input  logic [5:0]             recip_out_lead,
  input  logic [4:0]             recip_out_id,

  // solver share of the reciprocal unit
  input  logic                   solver_recip_valid,
  input  logic [55:0]            solver_recip_value,
  input  logic [4:0]             solver_recip_id,
  output logic                   solver_recip_ready,

  // quote output reservation
  input  logic                   reserve_ready,
  input  logic [4:0]             reserve_index,
  output logic                   reserve_valid,
  output logic [11:0]            reserve_tag,
  output logic [35:0]            reserve_yield,
  output logic [31:0]            reserve_accrued,
  output logic [1:0]             reserve_status,

  // lane loads
  input  logic [LANES-1:0]       lane_load_ready,
  input  logic [LANES-1:0][1:0]  lane_load_slot,
  output logic [LANES-1:0]       lane_load_valid,
  output logic [LANES-1:0]       lane_load_request,
  output logic [LANES-1:0][4:0]  lane_load_id,
  output logic [LANES-1:0][31:0] lane_load_mult,
  output logic [LANES-1:0][7:0]  lane_load_steps,
  output logic [LANES-1:0][41:0] lane_load_first,
  output logic [LANES-1:0][47:0] lane_load_coef,
  output logic [LANES-1:0][39:0] lane_load_dec,
  output logic [LANES-1:0]       lane_load_scaled,
  output logic [LANES-1:0][31:0] lane_load_tail_mult,
  output logic [LANES-1:0][39:0] lane_load_interest,

  // solver slots and passes
  input  logic                   solver_hold,
  output logic                   solver_slots_held,
  input  logic [3:0]             pass_valid,
  output logic [3:0]             pass_taken,
  input  logic [3:0][31:0]       pass_mult,
  input  logic [3:0][7:0]        pass_steps,
  input  logic [3:0][41:0]       pass_first,
  input  logic [3:0][47:0]       pass_coef,
  input  logic [3:0][39:0]       pass_dec,
  input  logic [3:0]             pass_scaled
);

  // Sizes and codes
  localparam int ENTRIES = 4;
  localparam int INDEX_BITS = 2;
  localparam logic [1:0] PRICED = 2'd0;
  localparam logic [1:0] YIELD_RANGE = 2'd2;
  localparam logic [1:0] TERMS_ERROR = 2'd3;
  localparam logic [41:0] REDEMPTION = 42'h64_0000_0000;

  // Monthly G = 5726623061 is split at bit 18 for the two partial products.
  localparam logic [14:0] MONTHLY_HIGH = 15'h5555;
  localparam logic [16:0] MONTHLY_LOW = 17'h15555;

  // Entry table view
  logic [ENTRIES-1:0]                 entry_busy;
  logic [ENTRIES-1:0]                 entry_rate_ready;
  logic [ENTRIES-1:0]                 entry_accrual_ready;
  logic [ENTRIES-1:0]                 entry_launched;
  logic [ENTRIES-1:0]                 entry_discount_ready;
  logic [ENTRIES-1:0]                 entry_first_ready;
  logic [ENTRIES-1:0][11:0]           entry_tag;
  logic [ENTRIES-1:0][1:0]            entry_frequency;
  logic [ENTRIES-1:0][7:0]            entry_periods;
  logic [ENTRIES-1:0]                 entry_terms_error;
  logic [ENTRIES-1:0][35:0]           entry_rate;
  logic [ENTRIES-1:0]                 entry_rate_overflow;
  logic [ENTRIES-1:0][39:0]           entry_coupon;
  logic [ENTRIES-1:0][32:0]           entry_remaining;
  logic [ENTRIES-1:0][39:0]           entry_interest;
  logic [ENTRIES-1:0]                 entry_accrual_error;
  logic [ENTRIES-1:0][31:0]           entry_discount;
  logic [ENTRIES-1:0]                 entry_discount_range;
  logic [ENTRIES-1:0][31:0]           entry_first_discount;
  logic [ENTRIES-1:0]                 entry_first_range;

  // Entry writes
  logic [ENTRIES-1:0]                 record_write;
  logic [ENTRIES-1:0]                 bench_write;
  logic [ENTRIES-1:0]                 accrual_write;
  logic [ENTRIES-1:0]                 discount_write;
  logic [ENTRIES-1:0]                 first_write;
  logic [ENTRIES-1:0]                 launch_write;
  logic [ENTRIES-1:0]                 release_write;

  // Pointers
  logic [INDEX_BITS-1:0]              alloc_index;
  logic [INDEX_BITS-1:0]              launch_index;
  logic [INDEX_BITS-1:0]              final_index;

  // Pop the store
  logic                               pop;
  logic                               pop_spread;

  assign record_ready = ~entry_busy[alloc_index] & ~solver_accrual_valid & ~dispatch_request;
  assign pop = record_valid & record_ready;
  assign pop_spread = pop & record[12];

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_index <= '0;
    end
    else if (pop) begin
      alloc_index <= alloc_index + 1'b1;
    end
  end

  // Arbitrate the accrual unit, solver first
  assign solver_accrual_ready = solver_accrual_valid;
  assign accrual_in_valid = solver_accrual_valid | pop;
  assign accrual_in_coupon = solver_accrual_valid ? solver_accrual_coupon : record[79:56];
  assign accrual_in_frequency = solver_accrual_valid ? solver_accrual_frequency : record[81:80];
  assign accrual_in_difference = solver_accrual_valid ? solver_accrual_difference : record[98:90];
  assign accrual_in_reciprocal = solver_accrual_valid ? solver_accrual_reciprocal : record[126:99];
  assign accrual_in_id = solver_accrual_valid ? solver_accrual_id : 5'(alloc_index);

  // Read the benchmark yield
  logic                               bench_granted;
  logic [INDEX_BITS-1:0]              bench_index;
  logic [INDEX_BITS-1:0]              read_index_first;
  logic [INDEX_BITS-1:0]              read_index_second;

  assign bench_granted = dispatch_request & dispatch_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_request <= 1'b0;
    end
    else if (pop_spread) begin
      dispatch_request <= 1'b1;
    end
    else if (bench_granted) begin
      dispatch_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_spread) begin
      dispatch_address <= record[55:49];
      bench_index <= alloc_index;
    end
  end

  // Follow the two-cycle table read with the entry index
  always_ff @(posedge clk) begin
    if (bench_granted) begin
      read_index_first <= bench_index;
    end
    read_index_second <= read_index_first;
  end

  // Add the spread
  logic [36:0]                        spread_sum;
  logic                               spread_overflow;

  assign spread_sum = {entry_rate[read_index_second][35], entry_rate[read_index_second]} + {dispatch_rdata[35], dispatch_rdata[35:0]};
  assign spread_overflow = spread_sum[36] ^ spread_sum[35];

  // Take own accrual results
  logic                               accrual_mine;

  assign accrual_mine = accrual_out_valid & ~accrual_out_id[4];

  // Take own reciprocals
  logic                               recip_mine;
  logic [1:0]                         recip_shift;
  logic [36:0]                        recip_aligned;
  logic                               recip_lost;
  logic [38:0]                        factor_sum;
  logic [33:0]                        factor;
  logic                               factor_range;

  assign recip_mine = recip_out_valid & ~recip_out_id[4];

  // Form v = rne(r, p - 30). The input lies in [2^34, 2^38), so p is 34 to 37: shift by p - 34, keep the lost
  // bits as a sticky bit and round at bit 5.
  assign recip_shift = 2'(recip_out_lead - 6'd34);
  assign recip_aligned = recip_out_recip >> recip_shift;
  assign recip_lost = |(recip_out_recip & ((37'd1 << recip_shift) - 37'd1));
  assign factor_sum = {1'b0, recip_aligned, recip_lost} + 39'd16;
  assign factor = {factor_sum[38:6], factor_sum[5] & (factor_sum[4:0] != 5'd0)};
  assign factor_range = (factor == 34'd0) | (factor[33:32] != 2'd0);

  // Entry write enables
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      record_write[e] = pop & (alloc_index == INDEX_BITS'(e));
      bench_write[e] = dispatch_rvalid & (read_index_second == INDEX_BITS'(e));
      accrual_write[e] = accrual_mine & (accrual_out_id[INDEX_BITS-1:0] == INDEX_BITS'(e));
      discount_write[e] = recip_mine & ~recip_out_id[INDEX_BITS] & (recip_out_id[INDEX_BITS-1:0] == INDEX_BITS'(e));
      first_write[e] = recip_mine & recip_out_id[INDEX_BITS] & (recip_out_id[INDEX_BITS-1:0] == INDEX_BITS'(e));
    end
  end

  // Entry table
  for (genvar e = 0; e < ENTRIES; e++) begin : entries
    logic        record_clk;
    logic        rate_clk;
    logic        accrual_clk;
    logic        discount_clk;
    logic        first_clk;
    logic [11:0] tag;
    logic [1:0]  frequency;
    logic [7:0]  periods;
    logic        terms_error;
    logic [35:0] rate;
    logic        rate_overflow;
    logic [39:0] coupon;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic        accrual_error;
    logic [31:0] discount;
    logic        discount_range;
    logic [31:0] first_discount;
    logic        first_range;

    // Record fields
    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      tag <= record[11:0];
      frequency <= record[81:80];
      periods <= record[89:82];
      terms_error <= record[127];
    end

    // Yield, from the record or after the spread is added
    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (record_write[e] | bench_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      if (bench_write[e]) begin
        rate <= spread_sum[35:0];
        rate_overflow <= spread_overflow;
      end
      else begin
        rate <= record[48:13];
        rate_overflow <= 1'b0;
      end
    end

    // Accrual results
    clock_gate u_accrual_gate (
      .clk         (clk),
      .enable      (accrual_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (accrual_clk)
    );

    always_ff @(posedge accrual_clk) begin
      coupon <= accrual_out_coupon;
      remaining <= accrual_out_remaining;
      interest <= accrual_out_interest;
      accrual_error <= accrual_out_error;
    end

    // Discount factors
    clock_gate u_discount_gate (
      .clk         (clk),
      .enable      (discount_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (discount_clk)
    );

    always_ff @(posedge discount_clk) begin
      discount <= factor[31:0];
      discount_range <= factor_range;
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_write[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_discount <= factor[31:0];
      first_range <= factor_range;
    end

    // Entry state
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_busy[e] <= 1'b0;
        entry_rate_ready[e] <= 1'b0;
        entry_accrual_ready[e] <= 1'b0;
        entry_launched[e] <= 1'b0;
        entry_discount_ready[e] <= 1'b0;
        entry_first_ready[e] <= 1'b0;
      end
      else if (record_write[e]) begin
        entry_busy[e] <= 1'b1;
        entry_rate_ready[e] <= ~record[12];
        entry_accrual_ready[e] <= 1'b0;
        entry_launched[e] <= 1'b0;
        entry_discount_ready[e] <= 1'b0;
        entry_first_ready[e] <= 1'b0;
      end
      else begin
        if (release_write[e]) begin
          entry_busy[e] <= 1'b0;
        end
        if (bench_write[e]) begin
          entry_rate_ready[e] <= 1'b1;
        end
        if (accrual_write[e]) begin
          entry_accrual_ready[e] <= 1'b1;
        end
        if (launch_write[e]) begin
          entry_launched[e] <= 1'b1;
        end
        if (discount_write[e]) begin
          entry_discount_ready[e] <= 1'b1;
        end
        if (first_write[e]) begin
          entry_first_ready[e] <= 1'b1;
        end
      end
    end

    assign entry_tag[e] = tag;
    assign entry_frequency[e] = frequency;
    assign entry_periods[e] = periods;
    assign entry_terms_error[e] = terms_error;
    assign entry_rate[e] = rate;
    assign entry_rate_overflow[e] = rate_overflow;
    assign entry_coupon[e] = coupon;
    assign entry_remaining[e] = remaining;
    assign entry_interest[e] = interest;
    assign entry_accrual_error[e] = accrual_error;
    assign entry_discount[e] = discount;
    assign entry_discount_range[e] = discount_range;
    assign entry_first_discount[e] = first_discount;
    assign entry_first_range[e] = first_range;
  end

  // Rate pipeline control
  // Each request uses the reciprocal input twice, for x in stage 3 and for u in stage 4. Launches are two cycles
  // apart, so at most one of those stages is full, and all four stages stop while the solver takes the input.
  logic                               stage1_valid;
  logic                               stage2_valid;
  logic                               stage3_valid;
  logic                               stage4_valid;
  logic                               recip_own;
  logic                               advance;
  logic                               launch;

  assign recip_own = stage3_valid | stage4_valid;
  assign advance = ~(solver_recip_valid & recip_own);
  assign launch = advance & ~stage1_valid & entry_busy[launch_index] & ~entry_launched[launch_index] & entry_rate_ready[launch_index] & entry_accrual_ready[launch_index];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      launch_write[e] = launch & (launch_index == INDEX_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_index <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end
    else if (advance) begin
      if (launch) begin
        launch_index <= launch_index + 1'b1;
      end
      stage1_valid <= launch;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Stage 1: partial products of y * G
  logic [34:0]                        launch_rate;
  logic [1:0]                         launch_frequency;
  logic [52:0]                        rate_high;
  logic [51:0]                        rate_low;
  logic                               stage1_clk;
  logic [INDEX_BITS-1:0]              stage1_index;
  logic [52:0]                        stage1_high;
  logic [51:0]                        stage1_low;

  // A yield at or below zero is out of range, so only its low 35 bits are used.
  assign launch_rate = entry_rate[launch_index][34:0];
  assign launch_frequency = entry_frequency[launch_index];

  always_comb begin
    case (launch_frequency)
      2'd0: begin
        rate_high = {launch_rate, 18'd0};
        rate_low = '0;
      end
      2'd1: begin
        rate_high = {1'b0, launch_rate, 17'd0};
        rate_low = '0;
      end
      2'd2: begin
        rate_high = {2'b0, launch_rate, 16'd0};
        rate_low = '0;
      end
      default: begin
        rate_high = launch_rate * MONTHLY_HIGH;
        rate_low = launch_rate * MONTHLY_LOW;
      end
    endcase
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (launch | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= launch_index;
    stage1_high <= rate_high;
    stage1_low <= rate_low;
  end

  // Stage 2: x = rne(y * G, 34)
  logic [70:0]                        rate_sum;
  logic [36:0]                        period_rate;
  logic                               stage2_clk;
  logic [INDEX_BITS-1:0]              stage2_index;
  logic [36:0]                        stage2_rate;

  assign rate_sum = {stage1_high, 18'd0} + 71'(stage1_low) + (71'd1 << 33);
  assign period_rate = {rate_sum[70:35], rate_sum[34] & (rate_sum[33:0] != 34'd0)};

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((advance & stage1_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_rate <= period_rate;
  end

  // Stage 3: partial products of w * x, and 2^34 + x for the reciprocal
  logic [32:0]                        stage2_remaining;
  logic                               stage3_clk;
  logic [INDEX_BITS-1:0]              stage3_index;
  logic [49:0]                        stage3_high;
  logic [51:0]                        stage3_low;
  logic [37:0]                        stage3_value;

  assign stage2_remaining = entry_remaining[stage2_index];

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      ((advance & stage2_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // The high product fits in 50 bits, because w is at most 2^32.
  always_ff @(posedge stage3_clk) begin
    stage3_index <= stage2_index;
    stage3_high <= stage2_remaining * stage2_rate[36:19];
    stage3_low <= stage2_remaining * stage2_rate[18:0];
    stage3_value <= 38'(stage2_rate) + (38'd1 << 34);
  end

  // Stage 4: u = rne(w * x, 32), and 2^34 + u for the reciprocal
  logic [68:0]                        first_sum;
  logic [36:0]                        first_rate;
  logic                               stage4_clk;
  logic [INDEX_BITS-1:0]              stage4_index;
  logic [37:0]                        stage4_value;

  assign first_sum = {stage3_high, 19'd0} + 69'(stage3_low) + (69'd1 << 31);
  assign first_rate = {first_sum[68:33], first_sum[32] & (first_sum[31:0] != 32'd0)};

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      ((advance & stage3_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_index <= stage3_index;
    stage4_value <= 38'(first_rate) + (38'd1 << 34);
  end

  // Arbitrate the reciprocal unit, solver first
  assign solver_recip_ready = solver_recip_valid;
  assign recip_in_valid = solver_recip_valid | recip_own;
  assign recip_in_value = solver_recip_valid ? solver_recip_value : 56'(stage3_valid ? stage3_value : stage4_value);
  assign recip_in_id = solver_recip_valid ? solver_recip_id : 5'({stage4_valid, stage3_valid ? stage3_index : stage4_index});

  // Final stage: status and reservation fields of the oldest entry
  logic                               final_ready;
  logic                               final_load;
  logic [1:0]                         final_status_next;
  logic [35:0]                        final_yield_next;
  logic [40:0]                        accrued_sum;
  logic [32:0]                        accrued_rounded;
  logic [31:0]                        final_accrued_next;
  logic                               final_clk;
  logic                               final_valid;
  logic [INDEX_BITS-1:0]              final_entry;
  logic                               final_priced;
  logic                               reserve_fire;
  logic                               lane_room;

  assign final_ready = entry_busy[final_index] & entry_discount_ready[final_index] & entry_first_ready[final_index];
  assign final_load = final_ready & (~final_valid | reserve_fire);

  // Check in the order of the arithmetic
  always_comb begin
    if (entry_terms_error[final_index]) begin
      final_status_next = TERMS_ERROR;
    end
    else if (entry_rate_overflow[final_index] | entry_rate[final_index][35] | (entry_rate[final_index] == 36'd0)) begin
      final_status_next = YIELD_RANGE;
    end
    else if (entry_accrual_error[final_index]) begin
      final_status_next = TERMS_ERROR;
    end
    else if (entry_discount_range[final_index] | entry_first_range[final_index]) begin
      final_status_next = YIELD_RANGE;
    end
    else begin
      final_status_next = PRICED;
    end
  end

  // A terms error or a spread sum out of range has no yield
  assign final_yield_next = ((final_status_next == TERMS_ERROR) | entry_rate_overflow[final_index]) ? 36'd0 : entry_rate[final_index];

  // Round the accrued interest to 8.24
  assign accrued_sum = {1'b0, entry_interest[final_index]} + 41'd128;
  assign accrued_rounded = {accrued_sum[40:9], accrued_sum[8] & (accrued_sum[7:0] != 8'd0)};
  assign final_accrued_next = (final_status_next != PRICED) ? 32'd0 : (accrued_rounded[32] ? 32'hFFFF_FFFF : accrued_rounded[31:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      final_index <= '0;
      final_valid <= 1'b0;
    end
    else begin
      if (final_load) begin
        final_index <= final_index + 1'b1;
      end
      if (final_load) begin
        final_valid <= 1'b1;
      end
      else if (reserve_fire) begin
        final_valid <= 1'b0;
      end
    end
  end

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load | reset),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_entry <= final_index;
    reserve_tag <= entry_tag[final_index];
    reserve_status <= final_status_next;
    reserve_yield <= final_yield_next;
    reserve_accrued <= final_accrued_next;
  end

  // Reserve the quote entry, and hand a priced request to a lane
  assign final_priced = reserve_status == PRICED;
  assign reserve_fire = final_valid & reserve_ready & (~final_priced | lane_room);
  assign reserve_valid = reserve_fire;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_write[e] = reserve_fire & (final_entry == INDEX_BITS'(e));
    end
  end

  // Choose a lane: an empty one first, then one with room, in turn from lane_turn
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANES-1:0][1:0]              prepared_valid;
  logic [LANES-1:0]                   lane_push;
  logic [LANE_BITS-1:0]               lane_turn;
  logic [LANE_BITS-1:0]               lane_choice;
  logic [LANES-1:0]                   lane_empty;
  logic [LANES-1:0]                   lane_open;
  logic [LANES-1:0]                   lane_wanted;
  logic [LANES-1:0]                   lane_later;
  logic                               lane_found_room;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_empty[l] = prepared_valid[l] == 2'b00;
      lane_open[l] = prepared_valid[l] != 2'b11;
      lane_later[l] = l >= int'(lane_turn);
    end
    lane_wanted = (lane_empty != '0) ? lane_empty : lane_open;
    lane_found_room = lane_open != '0;
    lane_choice = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_wanted[l]) begin
        lane_choice = LANE_BITS'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_wanted[l] & lane_later[l]) begin
        lane_choice = LANE_BITS'(l);
      end
    end
  end

  assign lane_room = lane_found_room;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_push[l] = reserve_fire & final_priced & (lane_choice == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_turn <= '0;
    end
    else if (reserve_fire & final_priced) begin
      lane_turn <= (int'(lane_choice) == LANES - 1) ? '0 : lane_choice + 1'b1;
    end
  end

  // Context of the final entry
  logic [31:0]                        push_mult;
  logic [7:0]                         push_steps;
  logic [39:0]                        push_coupon;
  logic [31:0]                        push_tail_mult;
  logic [39:0]                        push_interest;

  assign push_mult = entry_discount[final_entry];
  assign push_steps = entry_periods[final_entry];
  assign push_coupon = entry_coupon[final_entry];
  assign push_tail_mult = entry_first_discount[final_entry];
  assign push_interest = entry_interest[final_entry];

  // Held slots and passes of lanes 0 and 1
  logic [1:0][3:0]                    held;
  logic [1:0][3:0]                    pass_busy;
  logic [1:0]                         held_full;
  logic [1:0]                         solver_slot;
  logic [1:0]                         pass_load;
  logic [1:0]                         pass_pick;

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic             head;
    logic [1:0][4:0]  context_id;
    logic [1:0][31:0] context_mult;
    logic [1:0][7:0]  context_steps;
    logic [1:0][39:0] context_coupon;
    logic [1:0][31:0] context_tail_mult;
    logic [1:0][39:0] context_interest;
    logic             target;
    logic             request_load;
    logic             slot_for_solver;
    logic             load_pass;
    logic [1:0]       pass_number;

    // Write the free register, so that the head always holds the older context
    assign target = prepared_valid[l][head] ? ~head : head;

    for (genvar r = 0; r < 2; r++) begin : contexts
      logic        context_clk;
      logic [4:0]  id;
      logic [31:0] mult;
      logic [7:0]  steps;
      logic [39:0] coupon;
      logic [31:0] tail_mult;
      logic [39:0] interest;

      clock_gate u_context_gate (
        .clk         (clk),
        .enable      ((lane_push[l] & (target == 1'(r))) | reset),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      always_ff @(posedge context_clk) begin
        id <= reserve_index;
        mult <= push_mult;
        steps <= push_steps;
        coupon <= push_coupon;
        tail_mult <= push_tail_mult;
        interest <= push_interest;
      end

      assign context_id[r] = id;
      assign context_mult[r] = mult;
      assign context_steps[r] = steps;
      assign context_coupon[r] = coupon;
      assign context_tail_mult[r] = tail_mult;
      assign context_interest[r] = interest;
    end

    if (l < 2) begin : solver_lane
      assign slot_for_solver = solver_slot[l];
      assign load_pass = pass_load[l];
      assign pass_number = 2'(2 * l) + {1'b0, pass_pick[l]};
    end
    else begin : request_lane
      assign slot_for_solver = 1'b0;
      assign load_pass = 1'b0;
      assign pass_number = 2'd0;
    end

    assign request_load = lane_load_ready[l] & ~slot_for_solver & prepared_valid[l][head];
    assign lane_load_valid[l] = request_load | load_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        prepared_valid[l] <= 2'b00;
        head <= 1'b0;
      end
      else begin
        if (lane_push[l]) begin
          prepared_valid[l][target] <= 1'b1;
        end
        if (request_load) begin
          prepared_valid[l][head] <= 1'b0;
          head <= ~head;
        end
      end
    end

    // Lane load fields, a pass in a held slot and the head context otherwise
    always_comb begin
      if (slot_for_solver) begin
        lane_load_request[l] = 1'b0;
        lane_load_id[l] = 5'(pass_number);
        lane_load_mult[l] = pass_mult[pass_number];
        lane_load_steps[l] = pass_steps[pass_number];
        lane_load_first[l] = pass_first[pass_number];
        lane_load_coef[l] = pass_coef[pass_number];
        lane_load_dec[l] = pass_dec[pass_number];
        lane_load_scaled[l] = pass_scaled[pass_number];
        lane_load_tail_mult[l] = 32'd0;
        lane_load_interest[l] = 40'd0;
      end
      else begin
        lane_load_request[l] = 1'b1;
        lane_load_id[l] = context_id[head];
        lane_load_mult[l] = context_mult[head];
        lane_load_steps[l] = context_steps[head];
        lane_load_first[l] = 42'(context_coupon[head]) + REDEMPTION;
        lane_load_coef[l] = 48'(context_coupon[head]);
        lane_load_dec[l] = 40'd0;
        lane_load_scaled[l] = 1'b0;
        lane_load_tail_mult[l] = context_tail_mult[head];
        lane_load_interest[l] = context_interest[head];
      end
    end
  end

  // Hold the next two slots that free in lanes 0 and 1
  // A slot is held from the cycle it frees until solver_hold falls. pass_busy marks a held slot that runs a pass,
  // and clears when the lane offers the slot again in the hand-off step of that pass.
  for (genvar l = 0; l < 2; l++) begin : holds
    logic [1:0] slot;
    logic [2:0] held_count;
    logic       claim;

    assign slot = lane_load_slot[l];
    assign held_count = 3'(held[l][0]) + 3'(held[l][1]) + 3'(held[l][2]) + 3'(held[l][3]);
    assign held_full[l] = held_count >= 3'd2;
    assign claim = solver_hold & lane_load_ready[l] & ~held[l][slot] & ~held_full[l];
    assign solver_slot[l] = solver_hold & lane_load_ready[l] & (held[l][slot] | claim);
    assign pass_load[l] = solver_slot[l] & (pass_valid[2 * l] | pass_valid[2 * l + 1]);
    assign pass_pick[l] = ~pass_valid[2 * l];
    assign pass_taken[2 * l] = solver_slot[l] & pass_valid[2 * l];
    assign pass_taken[2 * l + 1] = solver_slot[l] & ~pass_valid[2 * l] & pass_valid[2 * l + 1];

    always_ff @(posedge clk) begin
      if (reset | ~solver_hold) begin
        held[l] <= 4'd0;
        pass_busy[l] <= 4'd0;
      end
      else if (solver_slot[l]) begin
        held[l][slot] <= 1'b1;
        pass_busy[l][slot] <= pass_load[l];
      end
    end
  end

  assign solver_slots_held = solver_hold & held_full[0] & held_full[1] & (pass_busy[0] == 4'd0) & (pass_busy[1] == 4'd0);

endmodule
