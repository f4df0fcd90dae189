// Solver multiplier with rounding

module solver_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [53:0] in_a,
  input  logic [36:0] in_b,
  input  logic [5:0]  in_shift,
  input  logic [3:0]  in_tag,

  output logic        busy,
  output logic        out_valid,
  output logic [53:0] out_value,
  output logic        out_overflow,
  output logic [3:0]  out_tag
);

  localparam int DIGITS = 19;
  localparam int MAGNITUDE = 55;
  localparam int PRODUCT = 91;
  localparam int ROWS = DIGITS + 2;

  // Sum of the sign weights that the rows leave out, taken off modulo the product width
  function automatic logic [PRODUCT-1:0] sign_constant();
    logic [PRODUCT-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (PRODUCT'(1) << (MAGNITUDE + 2 * digit));
    end
    return -total;
  endfunction

  // stage valids
  logic operand_valid;
  logic reduce_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      reduce_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      operand_valid <= in_valid;
      reduce_valid <= operand_valid;
      product_valid <= reduce_valid;
      out_valid <= product_valid;
    end
  end

  assign busy = operand_valid | reduce_valid | product_valid | out_valid;

  // operand register
  logic [53:0] operand_a;
  logic [36:0] operand_b;
  logic [5:0]  operand_shift;
  logic [3:0]  operand_tag;

  data_register #(
    .WIDTH (54 + 37 + 6 + 4)
  ) u_operand (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (in_valid),
    .next    ({in_a, in_b, in_shift, in_tag}),
    .value   ({operand_a, operand_b, operand_shift, operand_tag})
  );

  // Radix-4 Booth rows. A negative row is the complement of its magnitude, with its +1 in the
  // row of negative bits, and each row carries the inverse of its sign above it. The constant row
  // takes off the sign weights, so the rows add up to the product modulo 2^91.
  logic [39:0]                  booth_bits;
  logic [ROWS-1:0][PRODUCT-1:0] rows;
  logic [PRODUCT-1:0]           negative_row;

  assign booth_bits = {2'b00, operand_b, 1'b0};

  always_comb begin
    negative_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic                 negative;
      logic                 one;
      logic                 two;
      logic [MAGNITUDE-1:0] magnitude;
      logic [MAGNITUDE:0]   row;
      negative = booth_bits[2 * digit + 2];
      one = booth_bits[2 * digit + 1] ^ booth_bits[2 * digit];
      two = (booth_bits[2 * digit + 2] & ~booth_bits[2 * digit + 1] & ~booth_bits[2 * digit])
          | (~booth_bits[2 * digit + 2] & booth_bits[2 * digit + 1] & booth_bits[2 * digit]);
      magnitude = one ? {1'b0, operand_a} : two ? {operand_a, 1'b0} : '0;
      row = {~negative, negative ? ~magnitude : magnitude};
      rows[digit] = PRODUCT'(row) << (2 * digit);
      negative_row[2 * digit] = negative;
    end
    rows[DIGITS] = negative_row;
    rows[DIGITS + 1] = sign_constant();
  end

  // reduce to two rows
  logic [PRODUCT-1:0] reduce_sum;
  logic [PRODUCT-1:0] reduce_carry;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT)
  ) u_tree (
    .rows  (rows),
    .sum   (reduce_sum),
    .carry (reduce_carry)
  );

  logic [PRODUCT-1:0] sum_reg;
  logic [PRODUCT-1:0] carry_reg;
  logic [5:0]         reduce_shift;
  logic [3:0]         reduce_tag;

  data_register #(
    .WIDTH (2 * PRODUCT + 6 + 4)
  ) u_reduce (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (operand_valid),
    .next    ({reduce_sum, reduce_carry, operand_shift, operand_tag}),
    .value   ({sum_reg, carry_reg, reduce_shift, reduce_tag})
  );

  // add
  logic [PRODUCT-1:0] product_reg;
  logic [5:0]         product_shift;
  logic [3:0]         product_tag;

  data_register #(
    .WIDTH (PRODUCT + 6 + 4)
  ) u_product (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (reduce_valid),
    .next    ({sum_reg + carry_reg, reduce_shift, reduce_tag}),
    .value   ({product_reg, product_shift, product_tag})
  );

  // round to nearest even at the shift
  logic [PRODUCT:0]   shifted;
  logic [PRODUCT-1:0] quotient;
  logic [PRODUCT-1:0] low_mask;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [54:0]        rounded;
  logic               overflow;

  assign shifted = {product_reg, 1'b0} >> product_shift;
  assign quotient = shifted[PRODUCT:1];
  assign round_bit = shifted[0];
  assign low_mask = ~({PRODUCT{1'b1}} << product_shift);
  assign sticky = |(product_reg & (low_mask >> 1));
  assign round_up = round_bit & (sticky | quotient[0]);
  assign rounded = {1'b0, quotient[53:0]} + 55'(round_up);
  assign overflow = (|quotient[PRODUCT-1:54]) | rounded[54];

  data_register #(
    .WIDTH (54 + 1 + 4)
  ) u_out (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (product_valid),
    .next    ({rounded[53:0], overflow, product_tag}),
    .value   ({out_value, out_overflow, out_tag})
  );

endmodule
