// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int depth);
    int left;
    left = ROWS;
    for (int level = 0; level < depth; level++) begin
      left = (left / 3) * 2 + left % 3;
    end
    return left;
  endfunction

  // Count the levels down to two rows
  function automatic int level_count();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two per group at each level. Bits carried out of the top are dropped,
  // so the two rows give the sum modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : levels
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] work;

    if (level == 0) begin : inputs
      assign work = rows;
    end
    else begin : compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : groups
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = levels[level-1].work[3*group];
        assign b = levels[level-1].work[3*group+1];
        assign c = levels[level-1].work[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign work[2*group] = a ^ b ^ c;
        assign work[2*group+1] = majority << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : pass
        assign work[rest - GROUPS] = levels[level-1].work[rest];
      end
    end
  end

  // Hand on the last two rows
  if (ROWS == 1) begin : single
    assign sum = levels[LEVELS].work[0];
    assign carry = '0;
  end
  else begin : pair
    assign sum = levels[LEVELS].work[0];
    assign carry = levels[LEVELS].work[1];
  end

endmodule
