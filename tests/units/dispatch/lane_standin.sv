// Pricing lane stand-in

module lane_standin (
  input  logic        clk,
  input  logic        reset,

  output logic        load_ready,
  output logic [1:0]  load_slot,
  input  logic        load_valid,
  input  logic        load_request,
  input  logic [4:0]  load_id,
  input  logic [31:0] load_mult,
  input  logic [7:0]  load_steps,
  input  logic [41:0] load_first,
  input  logic [47:0] load_coef,
  input  logic [39:0] load_dec,
  input  logic        load_scaled,
  input  logic [31:0] load_tail_mult,
  input  logic [39:0] load_interest,

  output logic        result_valid,
  output logic        result_request,
  output logic [4:0]  result_id,
  output logic [40:0] result_value,
  output logic        result_overflow
);

  import pricing_model::*;

  // Slot state: steps left, counting the hand-off step
  logic [1:0]  issue_slot;
  int unsigned remaining [4];
  logic        pending [4];
  int unsigned pending_steps [4];
  logic        pending_request [4];
  logic [4:0]  pending_id [4];
  logic [40:0] pending_value [4];
  logic        pending_overflow [4];
  logic        slot_request [4];
  logic [4:0]  slot_id [4];
  logic [40:0] slot_value [4];
  logic        slot_overflow [4];

  always_ff @(posedge clk) begin
    logic [39:0] acc;
    logic overflow;
    logic saturated;
    logic [127:0] product;
    logic [39:0] dirty;
    if (reset) begin
      issue_slot <= 2'd0;
      load_slot <= 2'd1;
      load_ready <= 1'b0;
      result_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        remaining[s] <= 0;
        pending[s] <= 1'b0;
      end
    end
    else begin
      if (load_valid && !load_ready) begin
        $error("lane stand-in: load without load_ready");
      end

      // Issue this cycle's slot: hand off a finished context, start a loaded one
      result_valid <= 1'b0;
      if (remaining[issue_slot] == 1) begin
        result_valid <= 1'b1;
        result_request <= slot_request[issue_slot];
        result_id <= slot_id[issue_slot];
        result_value <= slot_value[issue_slot];
        result_overflow <= slot_overflow[issue_slot];
      end
      if (pending[issue_slot]) begin
        remaining[issue_slot] <= pending_steps[issue_slot];
        slot_request[issue_slot] <= pending_request[issue_slot];
        slot_id[issue_slot] <= pending_id[issue_slot];
        slot_value[issue_slot] <= pending_value[issue_slot];
        slot_overflow[issue_slot] <= pending_overflow[issue_slot];
        pending[issue_slot] <= 1'b0;
      end
      else if (remaining[issue_slot] != 0) begin
        remaining[issue_slot] <= remaining[issue_slot] - 1;
      end

      // Take a load for the slot that issues next
      if (load_valid) begin
        lane_pass(load_mult, load_steps, load_first, load_coef, load_dec, load_scaled, acc, overflow);
        pending[load_slot] <= 1'b1;
        pending_request[load_slot] <= load_request;
        pending_id[load_slot] <= load_id;
        if (load_request) begin
          product = {88'd0, acc} * {96'd0, load_tail_mult};
          dirty = sat40(wide_t'(rne_unsigned(product, 32)), saturated);
          pending_steps[load_slot] <= int'(load_steps) + 3;
          pending_value[load_slot] <= $signed({1'b0, dirty}) - $signed({1'b0, load_interest});
          pending_overflow[load_slot] <= overflow | saturated;
        end
        else begin
          pending_steps[load_slot] <= int'(load_steps) + 1;
          pending_value[load_slot] <= {1'b0, acc};
          pending_overflow[load_slot] <= overflow;
        end
      end

      // Offer the slot after next
      issue_slot <= issue_slot + 2'd1;
      load_slot <= issue_slot + 2'd2;
      load_ready <= remaining[issue_slot + 2'd2] <= 1;
    end
  end

endmodule
