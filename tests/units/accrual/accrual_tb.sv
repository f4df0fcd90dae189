// Accrual unit testbench

module accrual_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  localparam int LATENCY = 5;
  localparam logic [23:0] EDGE_COUPONS [5] = '{24'd0, 24'd1, 24'h05_0000, 24'h7F_FFFF, 24'hFF_FFFF};

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [23:0] in_coupon;
  logic [1:0]  in_frequency;
  logic [8:0]  in_difference;
  logic [27:0] in_reciprocal;
  logic [4:0]  in_id;
  logic        out_valid;
  logic [39:0] out_coupon;
  logic [31:0] out_accrued;
  logic [32:0] out_remaining;
  logic [39:0] out_interest;
  logic        out_error;
  logic [4:0]  out_id;

  accrual_unit dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_coupon     (in_coupon),
    .in_frequency  (in_frequency),
    .in_difference (in_difference),
    .in_reciprocal (in_reciprocal),
    .in_id         (in_id),
    .out_valid     (out_valid),
    .out_coupon    (out_coupon),
    .out_accrued   (out_accrued),
    .out_remaining (out_remaining),
    .out_interest  (out_interest),
    .out_error     (out_error),
    .out_id        (out_id)
  );

  typedef struct {
    logic [23:0] coupon;
    logic [1:0]  frequency;
    logic [8:0]  difference;
    logic [27:0] reciprocal;
    logic [39:0] coupon_period;
    logic [36:0] fraction;
    logic [32:0] remaining;
    logic [39:0] interest;
    logic        error;
    logic [4:0]  id;
    longint      due;
  } expected_t;

  expected_t expected[$];
  longint    cycle;
  longint    checked;
  longint    errored;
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
          if (errors <= 10) $display("accrual: missing result");
        end
        else if (out_coupon !== expected[0].coupon_period || out_accrued !== expected[0].fraction[31:0]
                 || out_remaining !== expected[0].remaining || out_interest !== expected[0].interest
                 || out_error !== expected[0].error || out_id !== expected[0].id) begin
          errors++;
          if (errors <= 10) begin
            $display("accrual: k = %h code %0d d = %0d q = %h gives c = %h a = %h w = %h ai = %h error %b id %0d",
                     expected[0].coupon, expected[0].frequency, expected[0].difference, expected[0].reciprocal,
                     out_coupon, out_accrued, out_remaining, out_interest, out_error, out_id);
            $display("accrual: expected c = %h a = %h w = %h ai = %h error %b id %0d",
                     expected[0].coupon_period, expected[0].fraction[31:0], expected[0].remaining,
                     expected[0].interest, expected[0].error, expected[0].id);
          end
        end
        checked++;
        if (expected[0].error) errored++;
        void'(expected.pop_front());
      end
      else if (out_valid) begin
        errors++;
        if (errors <= 10) $display("accrual: unexpected result in cycle %0d", cycle);
      end
    end
  end

  // Offer one input in the next cycle
  task automatic send(input logic [23:0] coupon, input logic [1:0] frequency,
                      input logic [8:0] difference, input logic [27:0] reciprocal);
    expected_t item;
    @(negedge clk);
    in_valid = 1'b1;
    in_coupon = coupon;
    in_frequency = frequency;
    in_difference = difference;
    in_reciprocal = reciprocal;
    in_id = 5'($urandom);
    item.coupon = coupon;
    item.frequency = frequency;
    item.difference = difference;
    item.reciprocal = reciprocal;
    accrual(coupon, frequency, difference, reciprocal,
            item.coupon_period, item.fraction, item.remaining, item.interest, item.error);
    item.id = in_id;
    item.due = cycle + LATENCY;
    expected.push_back(item);
  endtask

  // Leave the input idle
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_coupon = 24'($urandom);
    end
  endtask

  // Wait out the pipeline and check that nothing is left
  task automatic drain();
    idle(LATENCY + 2);
    if (expected.size() != 0) begin
      errors++;
      $display("accrual: %0d results never came", expected.size());
      expected.delete();
    end
  endtask

  initial begin
    logic [8:0] length;
    logic [27:0] reciprocal;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    checked = 0;
    errored = 0;
    errors = 0;
    in_valid = 1'b0;
    in_coupon = '0;
    in_frequency = '0;
    in_difference = '0;
    in_reciprocal = '0;
    in_id = '0;
    reset = 1'b1;
    idle(4);
    reset = 1'b0;
    $display("accrual: seed %0d", seed);

    $display("accrual: edge coupons, every frequency, d from 0 to the period length");
    for (int code = 0; code < 4; code++) begin
      foreach (EDGE_COUPONS[index]) begin
        for (int day = 0; day < 366; day += 5) begin
          send(EDGE_COUPONS[index], 2'(code), 9'(day), period_reciprocal(9'd366));
        end
      end
    end
    drain();

    $display("accrual: every period length from 17 to 511, every day of the period");
    for (int period = 17; period < 512; period++) begin
      length = 9'(period);
      reciprocal = period_reciprocal(length);
      for (int day = 0; day < period; day++) begin
        send(24'($urandom), 2'($urandom), 9'(day), reciprocal);
      end
    end
    drain();

    $display("accrual: random inputs with gaps, a at and above 2^32");
    for (int count = 0; count < 50000; count++) begin
      send(24'($urandom), 2'($urandom), 9'($urandom), 28'($urandom));
      if ($urandom_range(7, 0) == 0) idle($urandom_range(3, 1));
    end
    send(24'hFF_FFFF, 2'd0, 9'd16, 28'hFFF_FFFF);
    send(24'hFF_FFFF, 2'd3, 9'd17, 28'hFFF_FFFF);
    send(24'hFF_FFFF, 2'd1, 9'd31, 28'h800_0000);
    send(24'hFF_FFFF, 2'd2, 9'd32, 28'h800_0000);
    send(24'hFF_FFFF, 2'd3, 9'd511, 28'hFFF_FFFF);
    drain();

    $display("accrual: reset with inputs in flight");
    for (int count = 0; count < 4; count++) begin
      send(24'($urandom), 2'($urandom), 9'($urandom), 28'($urandom));
    end
    @(negedge clk);
    in_valid = 1'b0;
    reset = 1'b1;
    expected.delete();
    idle(2);
    reset = 1'b0;
    idle(LATENCY + 2);
    send(24'h01_0000, 2'd1, 9'd10, period_reciprocal(9'd182));
    drain();

    $display("accrual: %0d results checked, %0d of them with a >= 2^32, %0d errors", checked, errored, errors);
    if (errors == 0 && checked > 0 && errored > 0) $display("accrual: PASS");
    else $display("accrual: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("accrual: FAIL, watchdog");
    $finish;
  end

endmodule
