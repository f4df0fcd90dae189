// Solver multiplier check

`timescale 1ps/1ps

module multiplier_check (
  input  logic clk,
  output logic done,
  output int   errors
);

  import pricing_model::*;

  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [53:0] in_a = '0;
  logic [36:0] in_b = '0;
  logic [5:0]  in_shift = '0;
  logic [3:0]  in_tag = '0;
  logic        busy;
  logic        out_valid;
  logic [53:0] out_value;
  logic        out_overflow;
  logic [3:0]  out_tag;

  solver_multiplier dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_a         (in_a),
    .in_b         (in_b),
    .in_shift     (in_shift),
    .in_tag       (in_tag),
    .busy         (busy),
    .out_valid    (out_valid),
    .out_value    (out_value),
    .out_overflow (out_overflow),
    .out_tag      (out_tag)
  );

  typedef struct {
    logic [53:0] value;
    logic        overflow;
    logic [3:0]  tag;
  } expected_t;

  expected_t expected [$];
  int        checked = 0;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  // operands of a random width, with the edges of each range
  function automatic logic [63:0] operand(input int width);
    logic [63:0] value;
    case ($urandom % 6)
      0: value = '0;
      1: value = '1;
      2: value = 64'd1 << ($urandom % width);
      default: value = {$urandom, $urandom};
    endcase
    return value & ((64'd1 << ($urandom % width + 1)) - 1);
  endfunction

  always @(posedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR: product with none expected");
      end
      else begin
        expected_t entry;
        entry = expected.pop_front();
        if (out_value != entry.value || out_overflow != entry.overflow || out_tag != entry.tag) begin
          errors++;
          $display("ERROR: product %h overflow %0d tag %0d, expected %h overflow %0d tag %0d", out_value, out_overflow,
                   out_tag, entry.value, entry.overflow, entry.tag);
        end
        checked++;
      end
    end
  end

  initial begin
    $display("phase 0: the solver multiplier against exact products");
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int round = 0; round < 20000; round++) begin
      @(negedge clk);
      in_valid = ($urandom % 4) != 0;
      in_a = operand(54)[53:0];
      in_b = operand(37)[36:0];
      in_shift = 6'($urandom % 64);
      in_tag = 4'($urandom);
      if (in_valid) begin
        expected_t entry;
        logic [127:0] full;
        logic [127:0] rounded;
        full = {74'd0, in_a} * {91'd0, in_b};
        rounded = in_shift == 6'd0 ? full : rne_unsigned(full, int'(in_shift));
        entry.value = rounded[53:0];
        entry.overflow = rounded[127:54] != '0;
        entry.tag = in_tag;
        expected.push_back(entry);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d products missing", expected.size());
    end
    $display("  %0d products checked, %0d wrong", checked, errors);
    done = 1'b1;
  end

endmodule
