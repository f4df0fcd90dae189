// Reciprocal unit

module reciprocal_unit #(
  parameter int RECIP_LATENCY = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [55:0] in_value,
  input  logic [4:0]  in_id,

  output logic        out_valid,
  output logic [36:0] out_recip,
  output logic [5:0]  out_lead,
  output logic [4:0]  out_id
);

  localparam int DEPTH = 10;

  // Build the seed table, with the square of each seed above it
  function automatic logic [256*30-1:0] seed_table();
    logic [256*30-1:0] entries;
    int divisor;
    int seed;
    entries = '0;
    for (int index = 0; index < 256; index++) begin
      divisor = 513 + 2 * index;
      seed = (1048576 + divisor) / (2 * divisor);
      entries[30*index +: 30] = {20'(seed * seed), 10'(seed)};
    end
    return entries;
  endfunction

  localparam logic [256*30-1:0] SEED_TABLE = seed_table();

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
  logic [55:0] value1;
  logic [4:0]  id1;

  always_ff @(posedge stage_clk[1]) begin
    value1 <= in_value;
    id1 <= in_id;
  end

  // Stage 2: find the leading one and normalize the mantissa
  logic [5:0]  zeros;
  logic [31:0] normalized;
  logic [31:0] mantissa2;
  logic [5:0]  lead2;
  logic [4:0]  id2;

  always_comb begin
    zeros = '0;
    for (int position = 0; position < 56; position++) begin
      if (value1[position]) begin
        zeros = 6'(55 - position);
      end
    end
  end

  assign normalized = 32'((value1 << zeros) >> 24);

  always_ff @(posedge stage_clk[2]) begin
    mantissa2 <= normalized;
    lead2 <= 6'd55 - zeros;
    id2 <= id1;
  end

  // Stage 3: look up the seed and its square
  logic [29:0] seed_entry;
  logic [9:0]  seed3;
  logic [19:0] square3;
  logic [31:0] mantissa3;
  logic [5:0]  lead3;
  logic [4:0]  id3;

  assign seed_entry = SEED_TABLE[30*mantissa2[30:23] +: 30];

  always_ff @(posedge stage_clk[3]) begin
    seed3 <= seed_entry[9:0];
    square3 <= seed_entry[29:10];
    mantissa3 <= mantissa2;
    lead3 <= lead2;
    id3 <= id2;
  end

  // Stage 4: reduce m1 * r0^2 to carry-save form. The first pass r0 * (2^30 - m1 * r0) is
  // formed as r0 * 2^30 - m1 * r0^2, which saves a product and its final add.
  logic [19:0][38:0] square_rows;
  logic [38:0] square_sum;
  logic [38:0] square_carry;
  logic [38:0] square_sum4;
  logic [38:0] square_carry4;
  logic [9:0]  seed4;
  logic [31:0] mantissa4;
  logic [5:0]  lead4;
  logic [4:0]  id4;

  for (genvar row = 0; row < 20; row++) begin : square_partials
    assign square_rows[row] = mantissa3[12+row] ? 39'(square3) << row : '0;
  end

  carry_save_tree #(
    .ROWS  (20),
    .WIDTH (39)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge stage_clk[4]) begin
    square_sum4 <= square_sum;
    square_carry4 <= square_carry;
    seed4 <= seed3;
    mantissa4 <= mantissa3;
    lead4 <= lead3;
    id4 <= id3;
  end

  // Stage 5: round the first pass r1 = rne(r0 * e1, 19). The sum is taken modulo 2^39, which
  // holds r0 * e1.
  logic [38:0] first_product;
  logic        first_round;
  logic [19:0] first_floor5;
  logic        first_round5;
  logic [31:0] mantissa5;
  logic [5:0]  lead5;
  logic [4:0]  id5;

  assign first_product = 39'({seed4, 30'd0}) - square_sum4 - square_carry4;
  assign first_round = first_product[18] & (first_product[19] | (|first_product[17:0]));

  always_ff @(posedge stage_clk[5]) begin
    first_floor5 <= first_product[38:19];
    first_round5 <= first_round;
    mantissa5 <= mantissa4;
    lead5 <= lead4;
    id5 <= id4;
  end

  // Stage 6: reduce m * r1 to carry-save form, with the round-up of r1 as one more row
  logic [20:0][51:0] error_rows;
  logic [51:0] error_sum;
  logic [51:0] error_carry;
  logic [51:0] error_sum6;
  logic [51:0] error_carry6;
  logic [19:0] first6;
  logic [5:0]  lead6;
  logic [4:0]  id6;

  for (genvar row = 0; row < 20; row++) begin : error_partials
    assign error_rows[row] = first_floor5[row] ? 52'(mantissa5) << row : '0;
  end

  assign error_rows[20] = first_round5 ? 52'(mantissa5) : '0;

  carry_save_tree #(
    .ROWS  (21),
    .WIDTH (52)
  ) u_error_tree (
    .rows  (error_rows),
    .sum   (error_sum),
    .carry (error_carry)
  );

  always_ff @(posedge stage_clk[6]) begin
    error_sum6 <= error_sum;
    error_carry6 <= error_carry;
    first6 <= first_floor5 + 20'(first_round5);
    lead6 <= lead5;
    id6 <= id5;
  end

  // Stage 7: form e2 = 2^52 - m * r1 and decide the rounding of t2 = rne(e2, 11)
  logic [51:0] second_error;
  logic        second_round;
  logic [40:0] term_floor7;
  logic        term_round7;
  logic [19:0] first7;
  logic [5:0]  lead7;
  logic [4:0]  id7;

  // Drop 2^52 from the subtraction, because e2 lies below 2^52
  assign second_error = 52'd0 - error_sum6 - error_carry6;
  assign second_round = second_error[10] & (second_error[11] | (|second_error[9:0]));

  always_ff @(posedge stage_clk[7]) begin
    term_floor7 <= second_error[51:11];
    term_round7 <= second_round;
    first7 <= first6;
    lead7 <= lead6;
    id7 <= id6;
  end

  // Stage 8: reduce r1 * t2 to carry-save form, with the round-up of t2 as one more row
  logic [20:0][59:0] result_rows;
  logic [59:0] result_sum;
  logic [59:0] result_carry;
  logic [59:0] result_sum8;
  logic [59:0] result_carry8;
  logic [5:0]  lead8;
  logic [4:0]  id8;

  for (genvar row = 0; row < 20; row++) begin : result_partials
    assign result_rows[row] = first7[row] ? 60'(term_floor7) << row : '0;
  end

  assign result_rows[20] = term_round7 ? 60'(first7) : '0;

  carry_save_tree #(
    .ROWS  (21),
    .WIDTH (60)
  ) u_result_tree (
    .rows  (result_rows),
    .sum   (result_sum),
    .carry (result_carry)
  );

  always_ff @(posedge stage_clk[8]) begin
    result_sum8 <= result_sum;
    result_carry8 <= result_carry;
    lead8 <= lead7;
    id8 <= id7;
  end

  // Stage 9: add r1 * t2 and decide its rounding at 24 bits
  logic [59:0] result_product;
  logic        result_round;
  logic [35:0] result_floor9;
  logic        result_round9;
  logic [5:0]  lead9;
  logic [4:0]  id9;

  assign result_product = result_sum8 + result_carry8;
  assign result_round = result_product[23] & (result_product[24] | (|result_product[22:0]));

  always_ff @(posedge stage_clk[9]) begin
    result_floor9 <= result_product[59:24];
    result_round9 <= result_round;
    lead9 <= lead8;
    id9 <= id8;
  end

  // Stage 10: round the result
  logic [36:0] recip10;
  logic [5:0]  lead10;
  logic [4:0]  id10;

  always_ff @(posedge stage_clk[10]) begin
    if (reset) begin
      recip10 <= '0;
      lead10 <= '0;
      id10 <= '0;
    end
    else begin
      recip10 <= 37'(result_floor9) + 37'(result_round9);
      lead10 <= lead9;
      id10 <= id9;
    end
  end

  // Add output registers when the latency is set above the pipeline depth
  if (RECIP_LATENCY > DEPTH) begin : delay
    localparam int EXTRA = RECIP_LATENCY - DEPTH;
    logic [EXTRA:0]       late_valid;
    logic [EXTRA:0][47:0] late_data;

    assign late_valid[0] = valid[DEPTH];
    assign late_data[0] = {recip10, lead10, id10};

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
    assign {out_recip, out_lead, out_id} = late_data[EXTRA];
  end
  else begin : direct
    assign out_valid = valid[DEPTH];
    assign out_recip = recip10;
    assign out_lead = lead10;
    assign out_id = id10;
  end

endmodule
