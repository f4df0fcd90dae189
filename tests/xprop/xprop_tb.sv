// Four-state reset check

`timescale 1ps/1ps

module xprop_tb;

  localparam int CLK_HALF_PS = 485;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_START_PS = 1300;
  localparam int MAIN_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_DELAY_PS = 100;
  localparam int PORT_CLOSE_EDGES = 3;
  localparam int PORT_OPEN_EDGES = 5;
  localparam int CHECK_CYCLES = 3000;
  localparam int BOND = 5;
  localparam int BENCHMARK = 3;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic [127:0] req_data;
  logic         req_ready;
  logic         tick_valid;
  logic [95:0]  tick_data;
  logic         quote_valid;
  logic [127:0] quote_data;
  logic         quote_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pricing_engine dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START_PS);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Only the testbench's own inputs are set here. The engine is left as it powers up, all X.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    tick_valid = 1'b0;
    tick_data = '0;
    quote_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // results
  int passed = 0;
  int failed = 0;
  string scenario = "together";

  function automatic void verdict(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS: %s: %s (%s)", scenario, name, detail);
    end
    else begin
      failed++;
      $display("FAIL: %s: %s (%s)", scenario, name, detail);
    end
  endfunction

  // cycle counters
  longint main_cycle = 0;
  longint ring_cycle = 0;
  always @(posedge clk) main_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // ports closed in reset
  // Count the edges of each reset from its fall and flag an open port once the interface's closing
  // latency has passed. Ring words are forwarded through a main reset, so only the ring reset closes
  // the ring port.
  int main_low_edges = 0;
  int ring_low_edges = 0;
  int main_open_in_reset = 0;
  int ring_open_in_reset = 0;
  int main_reset_samples = 0;
  int ring_reset_samples = 0;

  always @(posedge clk) begin
    if (!rst_n) main_low_edges++;
    else main_low_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_low_edges++;
    else ring_low_edges = 0;
  end

  always @(negedge clk) begin
    if (!rst_n && main_low_edges >= PORT_CLOSE_EDGES) begin
      main_reset_samples++;
      if (req_ready !== 1'b0 || quote_valid !== 1'b0) begin
        if (main_open_in_reset < 5)
          $display("xprop: cycle %0d in main reset: req_ready=%b quote_valid=%b", main_cycle, req_ready, quote_valid);
        main_open_in_reset++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_low_edges >= PORT_CLOSE_EDGES) begin
      ring_reset_samples++;
      if (ring_out_valid !== 1'b0) begin
        if (ring_open_in_reset < 5)
          $display("xprop: ring cycle %0d in ring reset: ring_out_valid=%b", ring_cycle, ring_out_valid);
        ring_open_in_reset++;
      end
    end
  end

  // unknowns
  // Each domain is watched from the moment its port must have closed in its first reset to the end of
  // the run, which spans the reset release and the traffic after it. Control outputs are sampled at
  // every falling edge of their clock, and data only while its valid is high. The first few bad
  // samples of each kind are printed.
  bit main_watched = 1'b0;
  bit ring_watched = 1'b0;
  bit stopped = 1'b0;
  int main_samples = 0;
  int ring_samples = 0;
  int bad_req_ready = 0;
  int bad_quote_valid = 0;
  int bad_quote_data = 0;
  int bad_ring_valid = 0;
  int bad_ring_data = 0;
  int quotes_seen = 0;
  int ring_words_seen = 0;

  always @(posedge clk) if (main_low_edges >= PORT_CLOSE_EDGES) main_watched = 1'b1;
  always @(posedge ring_clk) if (ring_low_edges >= PORT_CLOSE_EDGES) ring_watched = 1'b1;

  always @(negedge clk) begin
    if (main_watched && !stopped) begin
      main_samples++;
      if ($isunknown(req_ready)) begin
        if (bad_req_ready < 5) $display("xprop: cycle %0d: req_ready is %b", main_cycle, req_ready);
        bad_req_ready++;
      end
      if ($isunknown(quote_valid)) begin
        if (bad_quote_valid < 5) $display("xprop: cycle %0d: quote_valid is %b", main_cycle, quote_valid);
        bad_quote_valid++;
      end
      else if (quote_valid) begin
        if ($isunknown(quote_data)) begin
          if (bad_quote_data < 5) $display("xprop: cycle %0d: quote_data is %h", main_cycle, quote_data);
          bad_quote_data++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (main_watched && !stopped && quote_valid === 1'b1 && quote_ready === 1'b1)
      quotes_seen++;
  end

  always @(negedge ring_clk) begin
    if (ring_watched && !stopped) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        if (bad_ring_valid < 5) $display("xprop: ring cycle %0d: ring_out_valid is %b", ring_cycle, ring_out_valid);
        bad_ring_valid++;
      end
      else if (ring_out_valid) begin
        ring_words_seen++;
        if ($isunknown(ring_out_data)) begin
          if (bad_ring_data < 5) $display("xprop: ring cycle %0d: ring_out_data is %h", ring_cycle, ring_out_data);
          bad_ring_data++;
        end
      end
    end
  end

  // record builders
  function automatic logic [127:0] terms_entry();
    logic [127:0] entry = '0;
    entry[23:0] = 24'd327680;
    entry[25:24] = 2'd1;
    entry[26] = 1'b0;
    entry[34:27] = 8'd10;
    entry[50:35] = 16'd45000;
    entry[66:51] = 16'd44000;
    entry[75:67] = 9'd182;
    entry[103:76] = 28'd23598337;
    entry[110:104] = 7'(BENCHMARK);
    return entry;
  endfunction

  function automatic logic [127:0] request_record(input int tag, input bit spread);
    logic [127:0] record = '0;
    record[11:0] = 12'(tag);
    record[12] = spread;
    record[48:13] = spread ? 36'sd4294967 : 36'sd214748365;
    record[58:49] = 10'(BOND);
    record[74:59] = 16'd45030 + 16'(tag % 7);
    record[90:75] = 16'd44030 + 16'(tag % 7);
    return record;
  endfunction

  function automatic logic [63:0] benchmark_entry();
    logic [63:0] entry = '0;
    entry[35:0] = 36'sd171798692;
    entry[45:36] = 10'(BOND);
    return entry;
  endfunction

  function automatic logic [31:0] header(input int command, input int address);
    return {6'd0, 10'(address), 8'd1, 4'd0, 4'(command)};
  endfunction

  // ring host
  int ring_words_sent = 0;

  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    ring_words_sent++;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_frame(input string name, input int command, input int address,
                            input logic [127:0] payload, input int words);
    $display("xprop: ring cycle %0d: sending %s", ring_cycle, name);
    ring_word(header(command, address));
    for (int word = 0; word < words; word++)
      ring_word(payload[32 * word +: 32]);
    ring_idle(8);
  endtask

  task automatic ring_traffic();
    ring_frame("terms write", 1, BOND, terms_entry(), 4);
    ring_frame("fetch", 6, 0, '0, 4);
    ring_frame("benchmark write", 3, BENCHMARK, {64'd0, benchmark_entry()}, 2);
    ring_frame("fetch", 6, 0, '0, 4);
    ring_frame("terms read", 2, BOND, '0, 0);
    ring_frame("fetch", 6, 0, '0, 4);
    ring_frame("counter read", 5, 0, '0, 0);
    ring_frame("fetch", 6, 0, '0, 4);
    ring_frame("ring counter", 7, 0, '0, 1);
  endtask

  // request and tick host
  int requests_sent = 0;

  task automatic send_request(input bit spread);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = request_record(requests_sent, spread);
    do @(posedge clk); while (req_ready !== 1'b1);
    requests_sent++;
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  task automatic send_tick();
    @(negedge clk);
    tick_valid = 1'b1;
    tick_data = '0;
    tick_data[6:0] = 7'(BENCHMARK);
    tick_data[38:7] = 32'd1686110208;
    tick_data[54:39] = 16'd45030;
    tick_data[70:55] = 16'd44030;
    @(negedge clk);
    tick_valid = 1'b0;
    tick_data = '0;
  endtask

  task automatic main_traffic();
    $display("xprop: cycle %0d: sending yield requests", main_cycle);
    repeat (8) send_request(1'b0);
    $display("xprop: cycle %0d: sending spread requests and a tick", main_cycle);
    repeat (2) send_request(1'b1);
    send_tick();
    repeat (2) send_request(1'b1);
    $display("xprop: cycle %0d: sending requests against back-pressure", main_cycle);
    fork
      repeat (6) send_request(1'b0);
      repeat (12) begin
        repeat (7) @(negedge clk);
        quote_ready = ~quote_ready;
      end
    join
    @(negedge clk);
    quote_ready = 1'b1;
  endtask

  // reset pulses
  // Each reset changes a little after a falling edge of its own clock, so that it is low for exactly
  // its minimum number of rising edges, and the port monitors, which sample at the falling edge, see
  // the whole pulse.
  task automatic main_reset();
    @(negedge clk);
    #(RESET_DELAY_PS);
    rst_n = 1'b0;
    $display("xprop: cycle %0d: rst_n low for %0d cycles", main_cycle, MAIN_RESET_CYCLES);
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #(RESET_DELAY_PS);
    rst_n = 1'b1;
    $display("xprop: cycle %0d: rst_n high", main_cycle);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    #(RESET_DELAY_PS);
    ring_rst_n = 1'b0;
    $display("xprop: ring cycle %0d: ring_rst_n low for %0d cycles", ring_cycle, RING_RESET_CYCLES);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    #(RESET_DELAY_PS);
    ring_rst_n = 1'b1;
    $display("xprop: ring cycle %0d: ring_rst_n high", ring_cycle);
  endtask

  // Order the two resets as the scenario asks. Every order overlaps them, as the interface allows.
  task automatic resets();
    case (scenario)
      "together": fork main_reset(); ring_reset(); join
      "main_first": fork main_reset(); begin repeat (20) @(posedge clk); ring_reset(); end join
      "ring_first": fork ring_reset(); begin repeat (2) @(posedge ring_clk); main_reset(); end join
      default: begin
        $display("FAIL: unknown scenario %s", scenario);
        $fatal(1, "unknown scenario");
      end
    endcase
  endtask

  bit traffic_done = 1'b0;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";
    $display("xprop: scenario %s, engine starts from X", scenario);

    // Hold the design's assertions off until both resets have acted, because their disable
    // conditions are X before that.
    $assertoff(0, dut);

    // run a little from X before the resets
    repeat (10) @(posedge clk);
    resets();

    // wait for both ports to open
    fork
      repeat (PORT_OPEN_EDGES) @(posedge clk);
      repeat (PORT_OPEN_EDGES) @(posedge ring_clk);
    join
    @(negedge clk);
    $asserton(0, dut);
    $display("xprop: cycle %0d: both ports open, running traffic for %0d cycles", main_cycle, CHECK_CYCLES);

    // The ring loads the bond and the benchmark before any request names them, because the tables
    // keep X from power-up and a quote from an unwritten entry is X by right.
    fork
      begin
        fork
          ring_traffic();
          begin
            repeat (400) @(posedge clk);
            main_traffic();
          end
        join
        traffic_done = 1'b1;
        $display("xprop: cycle %0d: traffic done", main_cycle);
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge clk);
    disable fork;
    stopped = 1'b1;
    $display("xprop: cycle %0d: %0d requests and %0d ring words sent, %0d quotes and %0d ring words seen",
             main_cycle, requests_sent, ring_words_sent, quotes_seen, ring_words_seen);

    // verdicts
    verdict("ports closed in main reset", main_reset_samples > 0 && main_open_in_reset == 0,
            $sformatf("%0d of %0d samples open", main_open_in_reset, main_reset_samples));
    verdict("ring port closed in ring reset", ring_reset_samples > 0 && ring_open_in_reset == 0,
            $sformatf("%0d of %0d samples open", ring_open_in_reset, ring_reset_samples));
    verdict("req_ready known", main_samples > 0 && bad_req_ready == 0,
            $sformatf("%0d of %0d samples unknown", bad_req_ready, main_samples));
    verdict("quote_valid known", main_samples > 0 && bad_quote_valid == 0,
            $sformatf("%0d of %0d samples unknown", bad_quote_valid, main_samples));
    verdict("ring_out_valid known", ring_samples > 0 && bad_ring_valid == 0,
            $sformatf("%0d of %0d samples unknown", bad_ring_valid, ring_samples));
    verdict("quote_data known while valid", quotes_seen > 0 && bad_quote_data == 0,
            $sformatf("%0d unknown samples, %0d quotes", bad_quote_data, quotes_seen));
    verdict("ring_out_data known while valid", ring_words_seen > 0 && bad_ring_data == 0,
            $sformatf("%0d unknown samples, %0d words", bad_ring_data, ring_words_seen));
    verdict("traffic done in the window", traffic_done, $sformatf("%0d cycles", CHECK_CYCLES));
    verdict("every request quoted", quotes_seen == requests_sent,
            $sformatf("%0d requests, %0d quotes", requests_sent, quotes_seen));
    verdict("every ring word forwarded", ring_words_seen == ring_words_sent,
            $sformatf("%0d sent, %0d seen", ring_words_sent, ring_words_seen));

    $display("xprop: %s: %0d passed, %0d failed", scenario, passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd20_000_000);
    $display("FAIL: %s: watchdog at %0t ps", scenario, $time);
    $finish;
  end

endmodule
