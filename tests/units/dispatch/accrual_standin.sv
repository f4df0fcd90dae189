// Accrual unit stand-in

module accrual_standin #(
  parameter int LATENCY = 5
) (
  input  logic        clk,
  input  logic        reset,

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

  import pricing_model::*;

  logic        stage_valid [LATENCY];
  logic [39:0] stage_coupon [LATENCY];
  logic [36:0] stage_accrued [LATENCY];
  logic [32:0] stage_remaining [LATENCY];
  logic [39:0] stage_interest [LATENCY];
  logic        stage_error [LATENCY];
  logic [4:0]  stage_id [LATENCY];

  // Compute at the input and delay the result
  always_ff @(posedge clk) begin
    logic [39:0] coupon_period;
    logic [36:0] fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic error;
    accrual(in_coupon, in_frequency, in_difference, in_reciprocal, coupon_period, fraction, remaining, interest, error);
    stage_valid[0] <= in_valid & ~reset;
    stage_coupon[0] <= coupon_period;
    stage_accrued[0] <= fraction;
    stage_remaining[0] <= remaining;
    stage_interest[0] <= interest;
    stage_error[0] <= error;
    stage_id[0] <= in_id;
    for (int i = 1; i < LATENCY; i++) begin
      stage_valid[i] <= stage_valid[i - 1] & ~reset;
      stage_coupon[i] <= stage_coupon[i - 1];
      stage_accrued[i] <= stage_accrued[i - 1];
      stage_remaining[i] <= stage_remaining[i - 1];
      stage_interest[i] <= stage_interest[i - 1];
      stage_error[i] <= stage_error[i - 1];
      stage_id[i] <= stage_id[i - 1];
    end
  end

  assign out_valid = stage_valid[LATENCY - 1];
  assign out_coupon = stage_coupon[LATENCY - 1];
  assign out_accrued = stage_accrued[LATENCY - 1][31:0];
  assign out_remaining = stage_remaining[LATENCY - 1];
  assign out_interest = stage_interest[LATENCY - 1];
  assign out_error = stage_error[LATENCY - 1];
  assign out_id = stage_id[LATENCY - 1];

endmodule
