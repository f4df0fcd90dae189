// Reciprocal unit testbench

module recip_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  localparam int LATENCY = 10;

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [55:0] in_value;
  logic [4:0]  in_id;
  logic        out_valid;
  logic [36:0] out_recip;
  logic [5:0]  out_lead;
  logic [4:0]  out_id;

  reciprocal_unit dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .in_id     (in_id),
    .out_valid (out_valid),
    .out_recip (out_recip),
    .out_lead  (out_lead),
    .out_id    (out_id)
  );

  typedef struct {
    logic [55:0] value;
    logic [36:0] recip;
    logic [5:0]  lead;
    logic [4:0]  id;
    longint      due;
  } expected_t;

  expected_t expected[$];
  longint    cycle;
  longint    checked;
  int        errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each output in the cycle that it is due
  always @(negedge clk) begin
    if (!reset) begin
      if (expected.size() > 0 && expected[0].due == cycle) begin
        if (!out_valid) begin
          errors++;
          if (errors <= 10) $display("recip: missing result for X = %h", expected[0].value);
        end
        else if (out_recip !== expected[0].recip || out_lead !== expected[0].lead || out_id !== expected[0].id) begin
          errors++;
          if (errors <= 10) begin
            $display("recip: X = %h gives r = %h p = %0d id = %0d, expected r = %h p = %0d id = %0d",
                     expected[0].value, out_recip, out_lead, out_id,
                     expected[0].recip, expected[0].lead, expected[0].id);
          end
        end
        checked++;
        void'(expected.pop_front());
      end
      else if (out_valid) begin
        errors++;
        if (errors <= 10) $display("recip: unexpected result in cycle %0d", cycle);
      end
    end
  end

  // Offer one value in the next cycle
  task automatic send(input logic [55:0] value);
    expected_t item;
    @(negedge clk);
    in_valid = 1'b1;
    in_value = value;
    in_id = 5'($urandom);
    item.value = value;
    recip(value, item.recip, item.lead);
    item.id = in_id;
    item.due = cycle + LATENCY;
    expected.push_back(item);
  endtask

  // Leave the input idle
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_value = 56'($urandom);
    end
  endtask

  // Wait out the pipeline and check that nothing is left
  task automatic drain();
    idle(LATENCY + 2);
    if (expected.size() != 0) begin
      errors++;
      $display("recip: %0d results never came", expected.size());
      expected.delete();
    end
  endtask

  // Draw a value with its leading one at a random place
  function automatic logic [55:0] random_value();
    logic [55:0] value;
    int lead;
    value = {24'($urandom), $urandom};
    lead = $urandom_range(55, 0);
    value = value & ((56'd1 << lead) - 56'd1);
    return value | (56'd1 << lead);
  endfunction

  // Form 2^34 + x for a yield y, with x = rne(y * G, 34)
  function automatic logic [55:0] yield_value(input logic signed [35:0] rate, input logic [1:0] frequency);
    logic [127:0] product;
    product = rne_unsigned({92'd0, rate} * {91'd0, rate_constant(frequency)}, 34);
    return 56'h4_0000_0000 + 56'(product[36:0]);
  endfunction

  initial begin
    logic signed [35:0] rate;
    logic [55:0] value;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    checked = 0;
    errors = 0;
    in_valid = 1'b0;
    in_value = '0;
    in_id = '0;
    reset = 1'b1;
    idle(4);
    reset = 1'b0;
    $display("recip: seed %0d", seed);

    $display("recip: 1, powers of two, 2^k - 1 and 2^k + 1");
    for (int k = 0; k < 56; k++) begin
      send(56'd1 << k);
      send((56'd1 << k) + 56'd1);
      send(56'((57'd1 << (k + 1)) - 57'd1));
    end
    drain();

    $display("recip: every 20-bit mantissa prefix, low bits all zero and all one");
    for (int prefix = 1 << 19; prefix < 1 << 20; prefix++) begin
      send(56'(prefix) << 12);
      send((56'(prefix) << 12) | 56'hFFF);
    end
    drain();

    $display("recip: 2^34 + x for yields from Y_MIN to Y_MAX, every frequency");
    for (int count = 0; count < 20000; count++) begin
      rate = 36'($urandom_range(32'h7FFF_FFFF, 32'h0010_0000)) * 36'($urandom_range(16, 1));
      if (count < 4) rate = count[1] ? Y_MAX : Y_MIN;
      send(yield_value(rate, 2'(count)));
    end
    drain();

    $display("recip: random values with gaps");
    for (int count = 0; count < 20000; count++) begin
      value = random_value();
      send(value);
      if ($urandom_range(7, 0) == 0) idle($urandom_range(3, 1));
    end
    drain();

    $display("recip: reset with values in flight");
    for (int count = 0; count < 6; count++) begin
      send(random_value());
    end
    @(negedge clk);
    in_valid = 1'b0;
    reset = 1'b1;
    expected.delete();
    idle(2);
    reset = 1'b0;
    idle(LATENCY + 2);
    send(56'd3);
    drain();

    $display("recip: %0d results checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("recip: PASS");
    else $display("recip: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("recip: FAIL, watchdog");
    $finish;
  end

endmodule
