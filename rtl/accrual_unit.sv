// Accrual unit

module accrual_unit #(
  parameter int ACCRUAL_LATENCY = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [23:0] in_coupon,
  input  logic [1:0]  in_frequency,
  input  logic [8:0]  in_difference,
  input  logic [27:0] in_reciprocal,
  input  logic [4:0]  in_id,

  output logic        out_valid,
  output logic [39:0] out_coupon,
  output logic [31:0] out_accrued,
  output logic [32:0] out_remaining,
  output logic [39:0] out_interest,
  output logic        out_error,
  output logic [4:0]  out_id
);

  localparam int DEPTH = 5;

  // Keep G for monthly coupons, the only one that is not a power of two
  localparam logic [32:0] MONTHLY_RATE = 33'd5726623061;

  // Track the stage valids
  logic [DEPTH:1] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[DEPTH-1:1], in_valid};
    end
  end

  // Gate the stage clocks
  logic [DEPTH:1] stage_load;
  logic [DEPTH:1] stage_clk;

  assign stage_load = {valid[DEPTH-1:1], in_valid} | {DEPTH{reset}};

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Stage 1: register the input
  logic [23:0] coupon1;
  logic [1:0]  frequency1;
  logic [8:0]  difference1;
  logic [27:0] reciprocal1;
  logic [4:0]  id1;

  always_ff @(posedge stage_clk[1]) begin
    coupon1 <= in_coupon;
    frequency1 <= in_frequency;
    difference1 <= in_difference;
    reciprocal1 <= in_reciprocal;
    id1 <= in_id;
  end

  // Stage 2: form k * G with its rounding decision, and a = d * q. Only the monthly G needs a
  // rounding, because the other codes shift k by 14 to 16 bits.
  logic [56:0] monthly_product;
  logic [39:0] coupon_floor;
  logic        coupon_round;
  logic [36:0] fraction;
  logic [39:0] coupon_floor2;
  logic        coupon_round2;
  logic [31:0] accrued2;
  logic        error2;
  logic [4:0]  id2;

  assign monthly_product = 57'(coupon1) * 57'(MONTHLY_RATE);
  assign fraction = 37'(difference1) * 37'(reciprocal1);

  always_comb begin
    coupon_round = 1'b0;
    case (frequency1)
      2'd0: coupon_floor = {coupon1, 16'd0};
      2'd1: coupon_floor = {1'b0, coupon1, 15'd0};
      2'd2: coupon_floor = {2'b0, coupon1, 14'd0};
      default: begin
        coupon_floor = 40'(monthly_product[56:20]);
        coupon_round = monthly_product[19] & (monthly_product[20] | (|monthly_product[18:0]));
      end
    endcase
  end

  always_ff @(posedge stage_clk[2]) begin
    coupon_floor2 <= coupon_floor;
    coupon_round2 <= coupon_round;
    accrued2 <= fraction[31:0];
    error2 <= |fraction[36:32];
    id2 <= id1;
  end

  // Stage 3: reduce c * a to carry-save form, with the round-up of c as one more row
  logic [32:0][71:0] interest_rows;
  logic [71:0] interest_sum;
  logic [71:0] interest_carry;
  logic [71:0] interest_sum3;
  logic [71:0] interest_carry3;
  logic [39:0] coupon_floor3;
  logic        coupon_round3;
  logic [31:0] accrued3;
  logic        error3;
  logic [4:0]  id3;

  for (genvar row = 0; row < 32; row++) begin : interest_partials
    assign interest_rows[row] = accrued2[row] ? 72'(coupon_floor2) << row : '0;
  end

  assign interest_rows[32] = coupon_round2 ? 72'(accrued2) : '0;

  carry_save_tree #(
    .ROWS  (33),
    .WIDTH (72)
  ) u_interest_tree (
    .rows  (interest_rows),
    .sum   (interest_sum),
    .carry (interest_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    interest_sum3 <= interest_sum;
    interest_carry3 <= interest_carry;
    coupon_floor3 <= coupon_floor2;
    coupon_round3 <= coupon_round2;
    accrued3 <= accrued2;
    error3 <= error2;
    id3 <= id2;
  end

  // Stage 4: add c * a and decide its rounding at 32 bits
  logic [71:0] interest_product;
  logic        interest_round;
  logic [39:0] interest_floor4;
  logic        interest_round4;
  logic [39:0] coupon_floor4;
  logic        coupon_round4;
  logic [31:0] accrued4;
  logic        error4;
  logic [4:0]  id4;

  assign interest_product = interest_sum3 + interest_carry3;
  assign interest_round = interest_product[31] & (interest_product[32] | (|interest_product[30:0]));

  always_ff @(posedge stage_clk[4]) begin
    interest_floor4 <= interest_product[71:32];
    interest_round4 <= interest_round;
    coupon_floor4 <= coupon_floor3;
    coupon_round4 <= coupon_round3;
    accrued4 <= accrued3;
    error4 <= error3;
    id4 <= id3;
  end

  // Stage 5: round c and ai, and form w = 2^32 - a
  logic [39:0] coupon5;
  logic [31:0] accrued5;
  logic [32:0] remaining5;
  logic [39:0] interest5;
  logic        error5;
  logic [4:0]  id5;

  always_ff @(posedge stage_clk[5]) begin
    if (reset) begin
      coupon5 <= '0;
      accrued5 <= '0;
      remaining5 <= '0;
      interest5 <= '0;
      error5 <= 1'b0;
      id5 <= '0;
    end
    else begin
      coupon5 <= coupon_floor4 + 40'(coupon_round4);
      accrued5 <= accrued4;
      remaining5 <= {1'b1, 32'd0} - 33'(accrued4);
      interest5 <= interest_floor4 + 40'(interest_round4);
      error5 <= error4;
      id5 <= id4;
    end
  end

  // Add output registers when the latency is set above the pipeline depth
  if (ACCRUAL_LATENCY > DEPTH) begin : delay
    localparam int EXTRA = ACCRUAL_LATENCY - DEPTH;
    logic [EXTRA:0]        late_valid;
    logic [EXTRA:0][150:0] late_data;

    assign late_valid[0] = valid[DEPTH];
    assign late_data[0] = {coupon5, accrued5, remaining5, interest5, error5, id5};

    for (genvar stage = 1; stage <= EXTRA; stage++) begin : stages
      always_ff @(posedge clk) begin
        if (reset) begin
          late_valid[stage] <= 1'b0;
          late_data[stage] <= '0;
        end
        else begin
          late_valid[stage] <= late_valid[stage-1];
          late_data[stage] <= late_data[stage-1];
        end
      end
    end

    assign out_valid = late_valid[EXTRA];
    assign {out_coupon, out_accrued, out_remaining, out_interest, out_error, out_id} = late_data[EXTRA];
  end
  else begin : direct
    assign out_valid = valid[DEPTH];
    assign out_coupon = coupon5;
    assign out_accrued = accrued5;
    assign out_remaining = remaining5;
    assign out_interest = interest5;
    assign out_error = error5;
    assign out_id = id5;
  end

endmodule
