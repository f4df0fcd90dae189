// Pricing engine smoke testbench

module pricing_engine_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  localparam int REQUESTS = 64;
  localparam int WATCHDOG_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         req_ready;
  logic         tick_valid = 1'b0;
  logic [95:0]  tick_data = '0;
  logic         quote_valid;
  logic [127:0] quote_data;
  logic         quote_ready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  logic [127:0] terms_memory [1024];
  logic [63:0]  bench_memory [128];
  logic [127:0] expected [4096];
  bit           outstanding [4096];
  int           passed = 0;
  int           failed = 0;
  int           sent = 0;
  int           received = 0;
  int           cycle = 0;
  int           status_seen [4] = '{0, 0, 0, 0};

  pricing_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .tick_valid     (tick_valid),
    .tick_data      (tick_data),
    .quote_valid    (quote_valid),
    .quote_data     (quote_data),
    .quote_ready    (quote_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.485 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("cycle %0d: FAILED %s", cycle, what);
      end
    end
  endtask

  // bonds with a plausible coupon, period and settlement inside the period
  function automatic logic [127:0] random_terms();
    logic [1:0] frequency;
    logic       day_count;
    logic [8:0] length;
    logic [7:0] periods;
    frequency = 2'($urandom());
    day_count = 1'($urandom());
    case (frequency)
      2'd0: length = day_count ? 9'd360 : 9'd365;
      2'd1: length = day_count ? 9'd180 : 9'd182;
      2'd2: length = day_count ? 9'd90 : 9'd91;
      default: length = day_count ? 9'd30 : 9'd31;
    endcase
    periods = 8'($urandom_range(1, 60));
    return make_terms(24'($urandom_range(0, 12 << 16)), frequency, day_count, periods,
                      16'($urandom_range(40000, 41000)), 16'($urandom_range(40000, 41000)),
                      length, period_reciprocal(length), 7'($urandom()));
  endfunction

  function automatic logic [127:0] random_request(input int tag);
    logic [9:0]   bond;
    logic [127:0] terms;
    logic         kind;
    logic [35:0]  rate;
    logic [15:0]  settle;
    logic [15:0]  settle3;
    bond = 10'($urandom());
    terms = terms_memory[bond];
    kind = 1'($urandom());
    rate = kind ? 36'($signed($urandom_range(0, 1 << 24)) - (1 << 23)) : 36'($urandom_range(1 << 26, 1 << 28));
    settle = terms[50:35] + 16'($urandom_range(0, int'(terms[75:67]) + 2));
    settle3 = terms[66:51] + 16'($urandom_range(0, int'(terms[75:67]) + 2));
    return make_request(12'(tag), kind, rate, bond, settle, settle3);
  endfunction

  initial begin
    $display("smoke: preloading the terms and benchmark macros");
    for (int i = 0; i < 1024; i++) begin
      terms_memory[i] = random_terms();
    end
    for (int i = 0; i < 128; i++) begin
      bench_memory[i] = make_bench_entry(36'($urandom_range(1 << 26, 1 << 28)), 10'($urandom()));
    end
    for (int i = 0; i < 256; i++) begin
      dut.u_terms.banks[0].u_sram.u_macro.mem[i] = terms_memory[i];
      dut.u_terms.banks[1].u_sram.u_macro.mem[i] = terms_memory[256 + i];
      dut.u_terms.banks[2].u_sram.u_macro.mem[i] = terms_memory[512 + i];
      dut.u_terms.banks[3].u_sram.u_macro.mem[i] = terms_memory[768 + i];
    end
    for (int i = 0; i < 128; i++) begin
      dut.u_bench.u_sram.u_macro.mem[i] = bench_memory[i];
    end

    $display("smoke: resets");
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    $display("smoke: sending %0d requests", REQUESTS);
    fork
      begin
        for (int tag = 0; tag < REQUESTS; tag++) begin
          logic [127:0] request;
          logic [127:0] terms;
          request = random_request(tag);
          terms = terms_memory[request[58:49]];
          expected[tag] = quote_for(request, terms, bench_memory[terms[110:104]]);
          outstanding[tag] = 1'b1;
          req_valid = 1'b1;
          req_data = request;
          do begin
            @(posedge clk);
          end while (!req_ready);
          sent++;
          @(negedge clk);
          req_valid = 1'b0;
          repeat ($urandom_range(0, 3)) @(negedge clk);
        end
      end
      begin
        while (received < REQUESTS && cycle < WATCHDOG_CYCLES) begin
          @(negedge clk);
          cycle++;
          quote_ready = ($urandom_range(0, 3) != 0);
          #0.1;
          check(!$isunknown({req_ready, quote_valid, ring_out_valid}), "control outputs known after reset");
          if (quote_valid && quote_ready) begin
            int tag;
            tag = int'(quote_data[11:0]);
            check(tag < REQUESTS && outstanding[tag], $sformatf("quote for request %0d expected", tag));
            if (tag < REQUESTS && outstanding[tag]) begin
              check(quote_data == expected[tag], $sformatf("quote for request %0d", tag));
              if (quote_data != expected[tag] && failed <= 10) begin
                $display("  quote    %h", quote_data);
                $display("  expected %h", expected[tag]);
              end
              outstanding[tag] = 1'b0;
            end
            status_seen[quote_data[13:12]]++;
            received++;
          end
        end
      end
    join

    check(received == REQUESTS, $sformatf("%0d quotes for %0d requests within %0d cycles", received, REQUESTS, WATCHDOG_CYCLES));
    $display("smoke: %0d quotes: %0d priced, %0d price range, %0d yield range, %0d terms error",
             received, status_seen[0], status_seen[1], status_seen[2], status_seen[3]);
    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
