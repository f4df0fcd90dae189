// Reciprocal unit stand-in

module recip_standin #(
  parameter int LATENCY = 10
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [55:0] in_value,
  input  logic [4:0]  in_id,

  output logic        out_valid,
  output logic [36:0] out_recip,
  output logic [5:0]  out_lead,
  output logic [4:0]  out_id
);

  import pricing_model::*;

  logic        stage_valid [LATENCY];
  logic [36:0] stage_recip [LATENCY];
  logic [5:0]  stage_lead [LATENCY];
  logic [4:0]  stage_id [LATENCY];

  // Compute at the input and delay the result
  always_ff @(posedge clk) begin
    logic [36:0] result;
    logic [5:0] lead;
    if (in_valid && !reset && in_value == 56'd0) begin
      $error("reciprocal stand-in: zero input");
    end
    recip(in_value == 56'd0 ? 56'd1 : in_value, result, lead);
    stage_valid[0] <= in_valid & ~reset;
    stage_recip[0] <= result;
    stage_lead[0] <= lead;
    stage_id[0] <= in_id;
    for (int i = 1; i < LATENCY; i++) begin
      stage_valid[i] <= stage_valid[i - 1] & ~reset;
      stage_recip[i] <= stage_recip[i - 1];
      stage_lead[i] <= stage_lead[i - 1];
      stage_id[i] <= stage_id[i - 1];
    end
  end

  assign out_valid = stage_valid[LATENCY - 1];
  assign out_recip = stage_recip[LATENCY - 1];
  assign out_lead = stage_lead[LATENCY - 1];
  assign out_id = stage_id[LATENCY - 1];

endmodule
