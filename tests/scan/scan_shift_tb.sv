// Scan shift test

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PS = 5000;
  localparam int PATTERN_BITS = 96;
  localparam int MARGIN = 8;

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

  // Both clocks run at 10 ns from one generator. ring_clk follows clk at once or after
  // +ring_delay_ps. A delay of 7.5 ns puts its edge 2.5 ns ahead of clk, where only the lockup latch
  // keeps chain 0 from losing a bit.
  int ring_delay_ps = 0;

  initial begin
    clk = 1'b0;
    forever #(HALF_PS) clk = ~clk;
  end

  always @(clk) begin
    if (ring_delay_ps == 0) ring_clk = clk;
    else ring_clk <= #(ring_delay_ps) clk;
  end

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    tick_valid = 1'b0;
    tick_data = '0;
    quote_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b1;
    scan_in = '0;
  end

  // results
  int passed = 0;
  int failed = 0;

  string phase;

  function automatic void verdict(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS: %s: %s (%s)", phase, name, detail);
    end
    else begin
      failed++;
      $display("FAIL: %s: %s (%s)", phase, name, detail);
    end
  endfunction

  // chain description from the netlist trace
  int length [CHAINS];
  int inverts [CHAINS];
  int longest = 0;

  // pattern
  // A marker 1, then bits from a 16-bit LFSR seeded by the chain number, then zeros. The marker
  // gives the length, and the LFSR bits show a lost, doubled or swapped bit.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] make_pattern(input int chain);
    logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h9e37);
    logic [PATTERN_BITS-1:0] bits = '0;
    bits[0] = 1'b1;
    for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      bits[bit_index] = state[0];
    end
    return bits;
  endfunction

  // capture
  // Inputs change and outputs are sampled at the falling edge, half a period from the shift edge.
  int unsigned shift_count = 0;
  logic [15:0] captured [$];

  task automatic shift(input logic [15:0] bits);
    @(negedge clk);
    captured.push_back(scan_out);
    scan_in = bits;
    @(posedge clk);
    shift_count++;
  endtask

  initial begin
    int flush_cycles;
    int shift_cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain])) begin
        $display("FAIL: no traced length for chain %0d", chain);
        $display("scan: 0 passed, 1 failed");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = make_pattern(chain);
    end
    void'($value$plusargs("ring_delay_ps=%d", ring_delay_ps));
    phase = ring_delay_ps == 0 ? "clocks aligned" : $sformatf("ring_clk %0d ps early", 2 * HALF_PS - ring_delay_ps);
    $display("scan: %0d chains, longest %0d flops, scan_en high, both clocks at %0d ps, %s",
             CHAINS, longest, 2 * HALF_PS, phase);

    // flush with zeros
    flush_cycles = longest + MARGIN;
    $display("scan: flushing %0d cycles of zeros", flush_cycles);
    repeat (flush_cycles) shift('0);

    // check the flushed level
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict($sformatf("chain %0d flushes to %0b", chain, inverts[chain]),
              scan_out[chain] === 1'(inverts[chain]),
              $sformatf("scan_out[%0d] is %b after %0d zeros", chain, scan_out[chain], flush_cycles));
    end

    // shift the pattern through
    shift_cycles = longest + PATTERN_BITS + MARGIN;
    $display("scan: shifting a %0d-bit pattern for %0d cycles", PATTERN_BITS, shift_cycles);
    captured.delete();
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      logic [15:0] bits;
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < PATTERN_BITS) bits[chain] = pattern[chain][cycle];
      shift(bits);
      if (cycle % 200 == 199) $display("scan: %0d of %0d cycles", cycle + 1, shift_cycles);
    end
    @(negedge clk);
    captured.push_back(scan_out);

    // Sample k of the pattern phase, counting from 0, is taken after k shift edges, so a chain of N
    // flops shows the marker in sample N.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int marker;
      int unknown;
      int wrong;
      marker = -1;
      unknown = 0;
      wrong = 0;
      for (int sample = 0; sample < captured.size(); sample++) begin
        logic level;
        level = captured[sample][chain] ^ 1'(inverts[chain]);
        if ($isunknown(captured[sample][chain])) unknown++;
        else if (marker < 0 && level === 1'b1) marker = sample;
      end
      verdict($sformatf("chain %0d length", chain), marker == length[chain],
              $sformatf("marker after %0d shifts, netlist has %0d flops", marker, length[chain]));
      if (marker >= 0) begin
        for (int bit_index = 0; bit_index < PATTERN_BITS + MARGIN; bit_index++) begin
          logic expected;
          int sample;
          expected = bit_index < PATTERN_BITS ? pattern[chain][bit_index] : 1'b0;
          sample = marker + bit_index;
          if (sample >= captured.size() || captured[sample][chain] !== (expected ^ 1'(inverts[chain])))
            wrong++;
        end
      end
      verdict($sformatf("chain %0d pattern intact", chain), marker >= 0 && wrong == 0 && unknown == 0,
              $sformatf("%0d wrong of %0d bits, %0d unknown samples, %s", wrong, PATTERN_BITS + MARGIN,
                        unknown, inverts[chain] ? "inverted" : "not inverted"));
    end

    $display("scan: %0d shifts", shift_count);
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("FAIL: watchdog at %0t ps", $time);
    $display("scan: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
