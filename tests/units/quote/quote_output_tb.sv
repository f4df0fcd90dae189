// Quote output testbench

module quote_output_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  localparam int ENTRIES = 16;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reset;
  logic                   port_reset;
  logic                   early_reset;

  logic                   reserve_valid = 1'b0;
  logic                   reserve_ready;
  logic [4:0]             reserve_index;
  logic [11:0]            reserve_tag = '0;
  logic [35:0]            reserve_yield = '0;
  logic [31:0]            reserve_accrued = '0;
  logic [1:0]             reserve_status = '0;

  logic [LANES-1:0]       lane_result_valid = '0;
  logic [LANES-1:0]       lane_result_request = '0;
  logic [LANES-1:0][4:0]  lane_result_id = '0;
  logic [LANES-1:0][40:0] lane_result_value = '0;
  logic [LANES-1:0]       lane_result_overflow = '0;

  logic                   quote_valid;
  logic [127:0]           quote_data;
  logic                   quote_ready = 1'b0;
  logic                   count_quote;
  logic                   count_quote_error;

  // a PRICED entry waiting for its lane result
  typedef struct {
    int          due;
    logic [4:0]  index;
    logic [11:0] tag;
    logic [35:0] yield;
    logic [39:0] interest;
  } pending_t;

  pending_t     pending [$];
  logic [127:0] expected [$];
  logic [127:0] lane_done [$];
  logic [127:0] lane_next [LANES];
  bit           waiting [ENTRIES];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           reservations = 0;
  int           quotes = 0;
  int           error_quotes = 0;
  int           quote_pulses = 0;
  int           error_pulses = 0;
  int           status_seen [4] = '{0, 0, 0, 0};
  int           reserve_percent = 50;
  int           ready_percent = 50;
  int           priced_percent = 60;
  int           pass_percent = 20;
  int           latency_floor = 1;
  int           latency_limit = 40;
  bit           stalled = 1'b0;
  logic [127:0] stalled_data = '0;

  reset_synchronizer u_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .logic_reset   (reset),
    .port_reset    (port_reset),
    .early_reset   (early_reset)
  );

  quote_output #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .scan_en              (1'b0),
    .reserve_valid        (reserve_valid),
    .reserve_ready        (reserve_ready),
    .reserve_index        (reserve_index),
    .reserve_tag          (reserve_tag),
    .reserve_yield        (reserve_yield),
    .reserve_accrued      (reserve_accrued),
    .reserve_status       (reserve_status),
    .lane_result_valid    (lane_result_valid),
    .lane_result_request  (lane_result_request),
    .lane_result_id       (lane_result_id),
    .lane_result_value    (lane_result_value),
    .lane_result_overflow (lane_result_overflow),
    .quote_valid          (quote_valid),
    .quote_data           (quote_data),
    .quote_ready          (quote_ready),
    .count_quote          (count_quote),
    .count_quote_error    (count_quote_error)
  );

  always #5 clk = ~clk;

  always @(negedge clk) begin
    if (count_quote) begin
      quote_pulses++;
    end
    if (count_quote_error) begin
      error_pulses++;
    end
  end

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

  // clean prices around each range and rounding boundary
  function automatic logic [40:0] random_clean();
    logic [40:0] value;
    value = 41'({$urandom(), $urandom()});
    case ($urandom_range(0, 11))
      0: return -41'sd1;
      1: return 41'd0;
      2: return {1'b0, 40'hFF_FFFF_FFFF};
      3: return {1'b0, 40'hFF_FFFF_FF7F};
      4: return {1'b0, 40'hFF_FFFF_FF80};
      5: return {1'b0, value[39:9], 1'b0, 8'h80};
      6: return {1'b0, value[39:9], 1'b1, 8'h80};
      7: return {1'b0, value[39:8], 8'h7F};
      8: return {1'b1, value[39:0]};
      default: return {1'b0, value[39:0]};
    endcase
  endfunction

  function automatic logic [39:0] random_interest();
    logic [39:0] value;
    value = 40'({$urandom(), $urandom()});
    case ($urandom_range(0, 4))
      0: return 40'hFF_FFFF_FFFF;
      1: return {value[39:9], 1'b0, 8'h80};
      default: return {8'd0, value[31:0]};
    endcase
  endfunction

  // One cycle. Inputs change after the falling edge, and the handshakes of the next rising edge are
  // judged once they have settled.
  task automatic step();
    logic [LANES-1:0] lane_busy;
    @(negedge clk);
    cycle++;

    // a stalled quote holds
    if (stalled) begin
      check(quote_valid && quote_data == stalled_data, "quote held while stalled");
    end

    // lane results that are due, one per lane and cycle, and passes on idle lanes
    lane_busy = '0;
    lane_result_valid = '0;
    lane_result_request = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_result_id[l] = 5'($urandom());
      lane_result_value[l] = 41'({$urandom(), $urandom()});
      lane_result_overflow[l] = 1'($urandom());
    end
    for (int p = 0; p < pending.size(); p++) begin
      if (pending[p].due <= cycle) begin
        int lane;
        lane = $urandom_range(0, LANES - 1);
        if (!lane_busy[lane]) begin
          logic [40:0]   clean;
          logic          overflow;
          quote_fields_t quote;
          clean = random_clean();
          overflow = ($urandom_range(0, 9) == 0);
          lane_busy[lane] = 1'b1;
          lane_result_valid[lane] = 1'b1;
          lane_result_request[lane] = 1'b1;
          lane_result_id[lane] = pending[p].index;
          lane_result_value[lane] = clean;
          lane_result_overflow[lane] = overflow;
          quote = quote_from_lane(clean, overflow, pending[p].interest, pending[p].yield);
          pending[p].due = -1;
          lane_next[lane] = quote_record(quote, pending[p].tag);
          waiting[pending[p].index] = 1'b0;
        end
      end
    end
    pending = pending.find(item) with (item.due >= 0);
    for (int l = 0; l < LANES; l++) begin
      if (!lane_busy[l] && $urandom_range(0, 99) < pass_percent) begin
        lane_result_valid[l] = 1'b1;
      end
    end

    // a reservation
    reserve_valid = ($urandom_range(0, 99) < reserve_percent);
    reserve_tag = 12'($urandom());
    reserve_yield = 36'({$urandom(), $urandom()});
    reserve_status = ($urandom_range(0, 99) < priced_percent) ? PRICED : 2'($urandom_range(2, 3));

    // the dispatcher sends a zero yield with a terms error
    if (reserve_status == TERMS_ERROR) begin
      reserve_yield = '0;
    end
    quote_ready = ($urandom_range(0, 99) < ready_percent);
    #1;

    check(!reserve_ready || (reserve_index < 5'(ENTRIES) && !waiting[reserve_index[3:0]]), "reserve_index names a free entry");
    if (reserve_valid && reserve_ready) begin
      logic [39:0]   interest;
      quote_fields_t quote;
      interest = random_interest();
      quote = quote_from_lane(41'd0, 1'b0, interest, reserve_yield);
      reserve_accrued = quote.accrued;
      reservations++;
      if (reserve_status == PRICED) begin
        pending.push_back('{cycle + $urandom_range(latency_floor, latency_limit), reserve_index, reserve_tag, reserve_yield, interest});
        waiting[reserve_index[3:0]] = 1'b1;
      end else begin
        quote.status = reserve_status;
        quote.price = '0;
        quote.accrued = reserve_status[1] ? 32'd0 : quote.accrued;
        quote.rate = reserve_yield;
        expected.push_back(quote_record(quote, reserve_tag));
      end
    end

    // A result completes its entry one edge after it is offered, after a reservation at that edge.
    while (lane_done.size() > 0) begin
      expected.push_back(lane_done.pop_front());
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_result_valid[l] && lane_result_request[l]) begin
        lane_done.push_back(lane_next[l]);
      end
    end

    // the quote port
    stalled = quote_valid && !quote_ready;
    stalled_data = quote_data;
    if (quote_valid && quote_ready) begin
      check(expected.size() > 0, "quote with one expected");
      if (expected.size() > 0) begin
        logic [127:0] want;
        want = expected.pop_front();
        check(quote_data == want, $sformatf("quote %0d", quotes));
        if (quote_data != want && failed <= 10) begin
          $display("  quote    %h", quote_data);
          $display("  expected %h", want);
        end
      end
      status_seen[quote_data[13:12]]++;
      if (quote_data[13:12] != PRICED) begin
        error_quotes++;
      end
      quotes++;
    end
  endtask

  // reset for the minimum length in mid-traffic
  task automatic main_reset();
    int edges;
    @(negedge clk);
    rst_n = 1'b0;
    reserve_valid = 1'b0;
    lane_result_valid = '0;
    quote_ready = 1'b0;
    edges = 0;
    while (quote_valid) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges <= 3, $sformatf("quote_valid low %0d edges after rst_n falls", edges));
    repeat (48) @(negedge clk);
    check(!quote_valid, "quote_valid low in reset");
    pending.delete();
    expected.delete();
    lane_done.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = 1'b0;
    end
    stalled = 1'b0;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check(!quote_valid && reserve_ready && reserve_index == 5'd0, "empty after reset");
  endtask

  task automatic drain();
    reserve_percent = 0;
    ready_percent = 100;
    repeat (200) step();
    check(expected.size() == 0 && pending.size() == 0 && !quote_valid, "every quote left");
  endtask

  initial begin
    $display("quote_output: %0d lanes", LANES);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    $display("quote_output: random reservations, results and stalls");
    repeat (20000) step();
    drain();
    $display("quote_output: %0d reservations, %0d quotes", reservations, quotes);

    $display("quote_output: every entry waiting, then a long stall");
    reserve_percent = 100;
    priced_percent = 100;
    latency_floor = 120;
    latency_limit = 200;
    ready_percent = 0;
    repeat (100) step();
    check(!reserve_ready, "reserve_ready low with every entry taken");
    check(!quote_valid, "no quote before a result");
    repeat (300) step();
    check(quote_valid && !reserve_ready, "two quotes in the output stage, the rest waiting");
    drain();
    latency_floor = 1;

    $display("quote_output: lanes finishing together, port always ready");
    reserve_percent = 100;
    priced_percent = 100;
    latency_limit = 3;
    ready_percent = 100;
    pass_percent = 50;
    repeat (5000) step();
    drain();

    $display("quote_output: main reset in mid-traffic");
    reserve_percent = 60;
    priced_percent = 60;
    latency_limit = 40;
    ready_percent = 30;
    repeat (300) step();
    main_reset();
    reserve_percent = 100;
    priced_percent = 0;
    ready_percent = 100;
    repeat (3) step();
    check(quote_valid, "a quote from the first reservation after reset");
    reserve_percent = 50;
    priced_percent = 60;
    ready_percent = 50;
    repeat (5000) step();
    drain();

    $display("quote_output: %0d quotes: %0d priced, %0d price range, %0d yield range, %0d terms error",
             quotes, status_seen[0], status_seen[1], status_seen[2], status_seen[3]);
    check(quote_pulses == quotes, $sformatf("%0d count_quote pulses for %0d quotes", quote_pulses, quotes));
    check(error_pulses == error_quotes, $sformatf("%0d count_quote_error pulses for %0d", error_pulses, error_quotes));
    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
