// Tick solver in the engine testbench

`timescale 1ps/1ps

module engine_tb;

  import pricing_model::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tick_valid = 1'b0;
  logic [95:0]  tick_data = '0;
  logic         req_ready;
  logic         quote_valid;
  logic [127:0] quote_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  always #485 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  pricing_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_data       ('0),
    .req_ready      (req_ready),
    .tick_valid     (tick_valid),
    .tick_data      (tick_data),
    .quote_valid    (quote_valid),
    .quote_data     (quote_data),
    .quote_ready    (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic signed [35:0] percent(input real value);
    return 36'($rtoi(value / 100.0 * 4294967296.0));
  endfunction

  // Put a benchmark and its bond into the macros, send one tick and compare the entry after the solve.
  task automatic solve_one(input logic [6:0] benchmark, input logic [9:0] bond, input logic [127:0] terms,
                       input logic signed [35:0] start, input logic signed [35:0] target, input int elapsed);
    logic [15:0]  settle;
    logic [127:0] quote;
    logic [95:0]  tick;
    logic [63:0]  entry;
    logic         success;
    logic signed [35:0] rate;
    logic [2:0]   reason;
    solve_setup_t setup;
    solve_step_t [SOLVE_ITERATIONS-1:0] steps;
    int unsigned  sent;
    int unsigned  waited;

    entry = make_bench_entry(start, bond);
    case (bond[9:8])
      2'd0: dut.u_terms.banks[0].u_sram.u_macro.mem[bond[7:0]] = terms;
      2'd1: dut.u_terms.banks[1].u_sram.u_macro.mem[bond[7:0]] = terms;
      2'd2: dut.u_terms.banks[2].u_sram.u_macro.mem[bond[7:0]] = terms;
      default: dut.u_terms.banks[3].u_sram.u_macro.mem[bond[7:0]] = terms;
    endcase
    dut.u_bench.u_sram.u_macro.mem[benchmark] = entry;
    settle = terms[50:35] + 16'(elapsed);
    quote = quote_for(make_request(12'd0, 1'b0, target, 10'd0, settle, settle), terms, 64'd0);
    tick = make_tick(benchmark, quote[45:14], settle, settle);
    solve_tick(tick, entry, terms, success, rate, reason, setup, steps);

    @(negedge clk);
    tick_valid = 1'b1;
    tick_data = tick;
    sent = cycle;
    @(negedge clk);
    tick_valid = 1'b0;
    waited = 0;
    while (!dut.u_solver.count_tick_solved && !dut.u_solver.count_tick_failed && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (success != dut.u_solver.count_tick_solved
        || dut.u_bench.u_sram.u_macro.mem[benchmark] != (success ? make_bench_entry(rate, bond) : entry)) begin
      errors++;
      $display("ERROR: benchmark %0d of %0d periods reads %h, expected %h (success %0d)", benchmark, terms[34:27],
               dut.u_bench.u_sram.u_macro.mem[benchmark], success ? make_bench_entry(rate, bond) : entry, success);
    end
    else begin
      $display("  %0d periods, frequency code %0d: %s in %0d cycles", terms[34:27], terms[25:24],
               success ? "solved" : "failed", cycle - sent);
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    logic [127:0] terms;
    $display("tick solver in the engine");
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    for (int periods = 1; periods <= 64; periods = periods < 8 ? periods + 1 : periods * 2) begin
      terms = make_terms(24'(5 << 16), 2'd1, 1'b0, 8'(periods), 16'd30000, 16'd30000, 9'd182,
                         period_reciprocal(9'd182), 7'd3);
      solve_one(7'd3, 10'd300, terms, percent(4.0), percent(4.7), 40);
    end
    terms = make_terms(24'(3 << 16), 2'd3, 1'b1, 8'd64, 16'd30000, 16'd30000, 9'd30, period_reciprocal(9'd30), 7'd9);
    solve_one(7'd9, 10'd777, terms, percent(6.0), percent(2.2), 17);
    if (errors == 0) begin
      $display("PASS tick solver in the engine");
    end
    else begin
      $display("FAIL tick solver in the engine, %0d errors", errors);
    end
    $finish;
  end

endmodule
