// Request store testbench

module request_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         push_valid = 1'b0;
  logic         push_ready;
  logic [127:0] push_record = '0;
  logic         record_valid;
  logic [127:0] record;
  logic         record_ready = 1'b0;
  logic [8:0]   count;

  logic [127:0] expected [$];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           pushes = 0;
  int           pops = 0;
  int           push_percent = 50;
  int           pop_percent = 50;
  bit           pushed = 1'b0;

  request_store dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_record  (push_record),
    .record_valid (record_valid),
    .record       (record),
    .record_ready (record_ready),
    .count        (count)
  );

  always #5 clk = ~clk;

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

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One cycle of traffic. Inputs change after the falling edge, and the handshakes for the next
  // rising edge are judged once they have settled.
  task automatic step();
    logic [8:0] stored;
    @(negedge clk);
    cycle++;
    if (!push_valid || pushed) begin
      push_valid = ($urandom_range(0, 99) < push_percent);
      push_record = random_word();
    end
    record_ready = ($urandom_range(0, 99) < pop_percent);
    #1;

    // reads go first, and the store never holds more than 256
    check(!(dut.read && push_ready), "no push while reading");
    check(count <= 9'd256, "count at most 256");
    check(!(count == 9'd256 && push_ready), "no push while full");
    stored = 9'(expected.size()) - 9'(dut.entry_full[0]) - 9'(dut.entry_full[1]) - 9'(dut.read_in_flight);
    check(count == stored, "count of stored records");

    pushed = push_valid && push_ready;
    if (pushed) begin
      expected.push_back(push_record);
      pushes++;
    end
    if (record_valid && record_ready) begin
      check(expected.size() > 0, "pop with a record expected");
      if (expected.size() > 0) begin
        check(record == expected.pop_front(), $sformatf("record %0d in order", pops));
      end
      pops++;
    end
  endtask

  initial begin
    $display("request_store: reset");
    repeat (3) @(negedge clk);
    reset = 1'b0;

    $display("request_store: random pushes and pops");
    repeat (20000) step();
    $display("request_store: %0d pushed, %0d popped", pushes, pops);

    $display("request_store: fill with no pops");
    pop_percent = 0;
    push_percent = 100;
    repeat (400) step();
    check(count == 9'd256, "full after the fill");
    check(expected.size() == 258, "256 stored and two in the output entries");
    $display("request_store: %0d records held", expected.size());

    // check the halves at one address
    check(dut.halves[0].u_sram.u_macro.mem[dut.read_pointer] == expected[2][63:0], "low half of the oldest stored record");
    check(dut.halves[1].u_sram.u_macro.mem[dut.read_pointer] == expected[2][127:64], "high half of the oldest stored record");

    $display("request_store: drain with no pushes");
    push_percent = 0;
    pop_percent = 100;
    begin
      int start;
      start = pops;
      repeat (400) step();
      check(expected.size() == 0 && count == 9'd0 && !record_valid, "empty after the drain");
      $display("request_store: drained %0d records in 400 cycles", pops - start);
      check(pops - start >= 258, "every held record drained");
    end

    $display("request_store: full rate both ways");
    push_percent = 100;
    pop_percent = 100;
    begin
      int push_start;
      int pop_start;
      push_start = pushes;
      pop_start = pops;
      repeat (3000) step();
      $display("request_store: %0d pushes and %0d pops in 3000 cycles", pushes - push_start, pops - pop_start);
    end

    $display("request_store: pops at full rate from a full store");
    push_percent = 0;
    repeat (300) step();
    push_percent = 100;
    pop_percent = 0;
    repeat (300) step();
    push_percent = 0;
    pop_percent = 100;
    begin
      int pop_start;
      pop_start = pops;
      repeat (150) step();
      $display("request_store: %0d pops in 150 cycles", pops - pop_start);
      check(pops - pop_start >= 99, "two pops in three cycles");
    end

    // a reset empties the store
    $display("request_store: reset with records held");
    @(negedge clk);
    reset = 1'b1;
    push_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    expected.delete();
    pushed = 1'b0;
    #1;
    check(count == 9'd0 && !record_valid, "empty after reset");
    push_percent = 60;
    pop_percent = 60;
    repeat (2000) step();

    if (failed == 0) begin
      $display("PASS: %0d passed, %0d failed", passed, failed);
    end else begin
      $display("FAIL: %0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
