// Pricing lane

module pricing_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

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

  typedef enum logic [1:0] {
    IDLE,
    HORNER,
    DISCOUNT,
    ACCRUED
  } phase_t;

  typedef struct packed {
    logic        request;
    logic [4:0]  id;
    logic [31:0] mult;
    logic [7:0]  steps;
    logic [41:0] first;
    logic [39:0] dec;
    logic        scaled;
    logic [31:0] tail_mult;
    logic [39:0] interest;
  } context_t;

  // Hold the slot state
  phase_t   [3:0]       slot_phase;
  logic     [3:0][7:0]  slot_count;
  context_t [3:0]       slot_context;
  logic     [3:0][47:0] slot_coef;

  // Rotate the slots. The slot in the select stage is also the one in the last stage, and it
  // issues in the next cycle.
  logic [1:0] select_slot;
  logic       load_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_slot <= '0;
      load_ready <= 1'b0;
    end
    else begin
      select_slot <= select_slot + 2'd1;
      load_ready <= slot_phase[select_slot + 2'd1] == IDLE;
    end
  end

  assign load_slot = select_slot;
  assign load_accept = load_valid & load_ready;

  // Read the selected slot
  phase_t             phase;
  logic        [7:0]  count;
  context_t           selected;
  logic signed [47:0] coef;

  assign phase = slot_phase[select_slot];
  assign count = slot_count[select_slot];
  assign selected = slot_context[select_slot];
  assign coef = slot_coef[select_slot];

  // Stage 0: choose the operands of the next step and the slot's next state. A load issues a
  // clearing step at once, which zeroes the accumulator and the overflow flag on its way round.
  logic signed [36:0] coef_rounded;
  logic signed [47:0] coef_next;
  logic               issue;
  logic        [32:0] operand;
  logic signed [47:0] addend;
  logic               clear;
  logic               negate;
  logic               last;
  logic               coef_step;
  phase_t             phase_next;
  logic        [7:0]  count_next;
  logic               coef_round;

  assign coef_round = coef[11] & (coef[12] | (|coef[10:0]));
  assign coef_rounded = 37'(coef >>> 12) + 37'(coef_round);
  assign coef_next = coef - 48'(selected.dec);

  always_comb begin
    issue = 1'b0;
    operand = '0;
    addend = '0;
    clear = 1'b0;
    negate = 1'b0;
    last = 1'b0;
    coef_step = 1'b0;
    phase_next = phase;
    count_next = count;

    if (load_accept) begin
      issue = 1'b1;
      clear = 1'b1;
      count_next = '0;
      if (load_steps != 8'd0) begin
        phase_next = HORNER;
      end
      else begin
        phase_next = IDLE;
        last = 1'b1;
      end
    end
    else begin
      case (phase)
        HORNER: begin
          issue = 1'b1;
          operand = {1'b0, selected.mult};
          count_next = count + 8'd1;
          if (count == 8'd0) begin
            addend = 48'(selected.first);
          end
          else if (selected.scaled) begin
            addend = 48'(coef_rounded);
            coef_step = 1'b1;
          end
          else begin
            addend = coef;
            coef_step = 1'b1;
          end
          if (count_next == selected.steps) begin
            if (selected.request) begin
              phase_next = DISCOUNT;
            end
            else begin
              phase_next = IDLE;
              last = 1'b1;
            end
          end
        end
        DISCOUNT: begin
          issue = 1'b1;
          operand = {1'b0, selected.tail_mult};
          phase_next = ACCRUED;
        end
        ACCRUED: begin
          // Pass the accumulator through as acc * 2^32, and subtract ai as its complement
          // plus the carry-in of stage 3.
          issue = 1'b1;
          operand = {1'b1, 32'd0};
          addend = ~48'(selected.interest);
          negate = 1'b1;
          last = 1'b1;
          phase_next = IDLE;
        end
        default: begin
          phase_next = IDLE;
        end
      endcase
    end
  end

  // Load and step the slot registers
  logic [3:0] slot_select;
  logic [3:0] slot_load;
  logic [3:0] slot_context_clk;
  logic [3:0] slot_coef_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : slots
    assign slot_select[slot] = select_slot == 2'(slot);
    assign slot_load[slot] = load_accept & slot_select[slot];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_phase[slot] <= IDLE;
        slot_count[slot] <= '0;
      end
      else if (slot_select[slot]) begin
        slot_phase[slot] <= phase_next;
        slot_count[slot] <= count_next;
      end
    end

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (slot_load[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_context_clk[slot])
    );

    context_t context_register;

    always_ff @(posedge slot_context_clk[slot]) begin
      if (reset) begin
        context_register <= '0;
      end
      else begin
        context_register <= {load_request, load_id, load_mult, load_steps, load_first, load_dec,
                             load_scaled, load_tail_mult, load_interest};
      end
    end

    assign slot_context[slot] = context_register;

    clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (slot_load[slot] | (coef_step & slot_select[slot]) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_coef_clk[slot])
    );

    logic [47:0] coef_register;

    always_ff @(posedge slot_coef_clk[slot]) begin
      if (reset) begin
        coef_register <= '0;
      end
      else if (slot_load[slot]) begin
        coef_register <= load_coef;
      end
      else begin
        coef_register <= coef_next;
      end
    end

    assign slot_coef[slot] = coef_register;
  end

  // Track the stage valids
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end
    else begin
      valid0 <= issue;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Gate the stage clocks
  logic last3;
  logic operand_clk;
  logic product_clk;
  logic high_clk;
  logic total_clk;
  logic acc_clk;
  logic result_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid0 | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (valid1 | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid2 | reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (valid3 | reset),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((valid3 & last3) | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Register the operands
  logic        [32:0] operand0;
  logic signed [47:0] addend0;
  logic               clear0;
  logic               negate0;
  logic               last0;

  always_ff @(posedge operand_clk) begin
    operand0 <= operand;
    addend0 <= addend;
    clear0 <= clear;
    negate0 <= negate;
    last0 <= last;
  end

  // Stage 1: reduce acc * operand to carry-save form. The accumulator register holds the value
  // of the slot that issues in this cycle, so no slot select sits in the loop.
  logic        [39:0]      acc4;
  logic                    overflow4;
  logic        [32:0][71:0] product_rows;
  logic        [71:0]      product_sum;
  logic        [71:0]      product_carry;
  logic        [71:0]      product_sum1;
  logic        [71:0]      product_carry1;
  logic signed [47:0]      addend1;
  logic                    overflow1;
  logic                    clear1;
  logic                    negate1;
  logic                    last1;

  for (genvar row = 0; row < 33; row++) begin : product_partials
    assign product_rows[row] = operand0[row] ? 72'(acc4) << row : '0;
  end

  carry_save_tree #(
    .ROWS  (33),
    .WIDTH (72)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge product_clk) begin
    product_sum1 <= product_sum;
    product_carry1 <= product_carry;
    addend1 <= addend0;
    overflow1 <= overflow4;
    clear1 <= clear0;
    negate1 <= negate0;
    last1 <= last0;
  end

  // Stage 2: add the product and decide its rounding at 32 bits
  logic        [71:0] product;
  logic               product_round;
  logic        [39:0] high2;
  logic               round2;
  logic signed [47:0] addend2;
  logic               overflow2;
  logic               clear2;
  logic               negate2;
  logic               last2;

  assign product = product_sum1 + product_carry1;
  assign product_round = product[31] & (product[32] | (|product[30:0]));

  always_ff @(posedge high_clk) begin
    high2 <= product[71:32];
    round2 <= product_round;
    addend2 <= addend1;
    overflow2 <= overflow1;
    clear2 <= clear1;
    negate2 <= negate1;
    last2 <= last1;
  end

  // Stage 3: add the rounded product and the addend
  logic signed [48:0] total3;
  logic               overflow3;
  logic               clear3;
  logic               negate3;

  always_ff @(posedge total_clk) begin
    total3 <= $signed({9'd0, high2}) + 49'(addend2) + $signed({48'd0, round2 | negate2});
    overflow3 <= overflow2;
    clear3 <= clear2;
    negate3 <= negate2;
    last3 <= last2;
  end

  // Stage 4: saturate into the accumulator, and hand off the result
  logic        saturated;
  logic [39:0] acc_next;
  logic        overflow_next;

  assign saturated = ~negate3 & ~total3[48] & (|total3[47:40]);
  assign acc_next = saturated ? '1 : total3[39:0];
  assign overflow_next = ~clear3 & (overflow3 | saturated);

  always_ff @(posedge acc_clk) begin
    acc4 <= acc_next;
    overflow4 <= overflow_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= valid3 & last3;
    end
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_request <= 1'b0;
      result_id <= '0;
      result_value <= '0;
      result_overflow <= 1'b0;
    end
    else begin
      result_request <= selected.request;
      result_id <= selected.id;
      result_value <= negate3 ? total3[40:0] : {1'b0, acc_next};
      result_overflow <= overflow_next;
    end
  end

endmodule
