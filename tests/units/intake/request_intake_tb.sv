// Request intake testbench

module request_intake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pricing_model::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reset;
  logic         port_reset;
  logic         early_reset;

  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         req_ready;

  logic         control_request = 1'b0;
  logic         control_write = 1'b0;
  logic [9:0]   control_address = '0;
  logic [127:0] control_wdata = '0;
  logic         control_grant;
  logic         solver_request = 1'b0;
  logic [9:0]   solver_address = '0;
  logic         solver_grant;
  logic         intake_request;
  logic [9:0]   intake_address;
  logic         intake_grant;
  logic         intake_rvalid;
  logic [127:0] terms_rdata;

  logic         push_valid;
  logic         push_ready;
  logic [127:0] push_record;
  logic [8:0]   store_count;
  logic         record_valid;
  logic [127:0] record;
  logic         record_ready = 1'b0;
  logic         count_request;

  logic [127:0] terms_memory [1024];
  logic [127:0] requests [$];
  logic [127:0] terms_read [$];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           transfers = 0;
  int           records = 0;
  int           request_pulses = 0;
  int           errors_seen = 0;
  int           request_percent = 50;
  int           pop_percent = 50;
  int           control_percent = 5;
  int           solver_percent = 10;
  bit           transferred = 1'b0;

  reset_synchronizer u_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .logic_reset   (reset),
    .port_reset    (port_reset),
    .early_reset   (early_reset)
  );

  request_intake dut (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .intake_request (intake_request),
    .intake_address (intake_address),
    .intake_grant   (intake_grant),
    .intake_rvalid  (intake_rvalid),
    .intake_rdata   (terms_rdata),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_record    (push_record),
    .store_count    (store_count),
    .count_request  (count_request)
  );

  terms_table u_terms (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .control_request (control_request),
    .control_write   (control_write),
    .control_address (control_address),
    .control_wdata   (control_wdata),
    .control_grant   (control_grant),
    .control_rvalid  (),
    .solver_request  (solver_request),
    .solver_address  (solver_address),
    .solver_grant    (solver_grant),
    .solver_rvalid   (),
    .intake_request  (intake_request),
    .intake_address  (intake_address),
    .intake_grant    (intake_grant),
    .intake_rvalid   (intake_rvalid),
    .rdata           (terms_rdata)
  );

  request_store u_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_record  (push_record),
    .record_valid (record_valid),
    .record       (record),
    .record_ready (record_ready),
    .count        (store_count)
  );

  always #5 clk = ~clk;

  always @(negedge clk) begin
    if (count_request) begin
      request_pulses++;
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

  function automatic logic [127:0] random_terms();
    logic [8:0] length;
    logic [7:0] periods;
    length = 9'($urandom_range(17, 511));
    periods = ($urandom_range(0, 9) == 0) ? 8'd0 : 8'($urandom_range(1, 255));
    return make_terms(24'($urandom()), 2'($urandom()), 1'($urandom()), periods, 16'($urandom()), 16'($urandom()),
                      length, period_reciprocal(length), 7'($urandom()));
  endfunction

  // day numbers around the previous coupon day, to reach both sides of each check
  function automatic logic [15:0] random_day(input logic [15:0] previous, input logic [8:0] length);
    case ($urandom_range(0, 9))
      0: return previous - 16'd1;
      1: return previous + 16'(length);
      2: return previous + 16'(length) - 16'd1;
      3: return 16'($urandom());
      default: return previous + 16'($urandom_range(0, int'(length) - 1));
    endcase
  endfunction

  function automatic logic [127:0] random_request();
    logic [9:0]   bond;
    logic [127:0] terms;
    logic [127:0] request;
    bond = 10'($urandom());
    terms = terms_memory[bond];
    request = make_request(12'($urandom()), 1'($urandom()), 36'({$urandom(), $urandom()}), bond,
                           random_day(terms[50:35], terms[75:67]), random_day(terms[66:51], terms[75:67]));
    request[127:91] = 37'({$urandom(), $urandom()});
    return request;
  endfunction

  // One cycle of traffic. Inputs change after the falling edge, and the handshakes of the next rising
  // edge are judged once they have settled.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (!req_valid || transferred) begin
      req_valid = ($urandom_range(0, 99) < request_percent);
      req_data = req_valid ? random_request() : {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    record_ready = ($urandom_range(0, 99) < pop_percent) && !reset;
    if (!control_request || control_grant) begin
      control_request = ($urandom_range(0, 99) < control_percent);
      control_write = 1'($urandom());
      control_address = 10'($urandom());
      control_wdata = random_terms();
    end
    if (!solver_request || solver_grant) begin
      solver_request = ($urandom_range(0, 99) < solver_percent);
      solver_address = 10'($urandom());
    end
    #1;

    // the store never overflows
    check(store_count <= 9'd256, "store count at most 256");
    check(!(push_valid && store_count == 9'd256), "no push waits for a full store");

    transferred = req_valid && req_ready;
    if (transferred) begin
      requests.push_back(req_data);
      transfers++;
    end
    if (intake_grant) begin
      terms_read.push_back(terms_memory[intake_address]);
    end
    if (control_grant && control_write) begin
      terms_memory[control_address] = control_wdata;
    end
    if (record_valid && record_ready) begin
      check(requests.size() > 0 && terms_read.size() > 0, "record with a request and its terms");
      if (requests.size() > 0 && terms_read.size() > 0) begin
        logic [127:0] expected;
        expected = form_record(requests.pop_front(), terms_read.pop_front());
        check(record == expected, $sformatf("record %0d", records));
        if (record != expected && failed <= 10) begin
          $display("  record   %h", record);
          $display("  expected %h", expected);
        end
        if (record[127]) begin
          errors_seen++;
        end
      end
      records++;
    end
  endtask

  // reset for the minimum length, with ports and pipelines in any state
  task automatic main_reset();
    int edges;
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    edges = 0;
    while (req_ready) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges <= 3, $sformatf("req_ready low %0d edges after rst_n falls", edges));
    transferred = 1'b0;
    repeat (48) @(negedge clk);
    requests.delete();
    terms_read.delete();
    rst_n = 1'b1;
    edges = 0;
    while (!req_ready) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 5, $sformatf("req_ready high %0d edges after rst_n rises", edges));
    check(store_count == 9'd0 && !record_valid && !push_valid, "empty after reset");
  endtask

  initial begin
    $display("request_intake: preloading the terms banks");
    for (int i = 0; i < 1024; i++) begin
      terms_memory[i] = random_terms();
    end
    for (int i = 0; i < 256; i++) begin
      u_terms.banks[0].u_sram.u_macro.mem[i] = terms_memory[i];
      u_terms.banks[1].u_sram.u_macro.mem[i] = terms_memory[256 + i];
      u_terms.banks[2].u_sram.u_macro.mem[i] = terms_memory[512 + i];
      u_terms.banks[3].u_sram.u_macro.mem[i] = terms_memory[768 + i];
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    $display("request_intake: random requests with table traffic");
    repeat (20000) step();
    $display("request_intake: %0d transfers, %0d records, %0d with a terms error", transfers, records, errors_seen);

    $display("request_intake: fill the store with no pops");
    request_percent = 100;
    pop_percent = 0;
    begin
      int start;
      start = transfers - records;
      repeat (1200) step();
      $display("request_intake: %0d requests held", transfers - records);
      check(transfers - records == 258, "256 records stored and two in the output entries");
      check(!req_ready, "req_ready low while full");
    end

    $display("request_intake: drain");
    pop_percent = 100;
    request_percent = 0;
    repeat (1200) step();
    check(requests.size() == 0, "every request came out");

    $display("request_intake: burst with no table traffic and no pops");
    request_percent = 100;
    control_percent = 0;
    solver_percent = 0;
    pop_percent = 0;
    repeat (20) step();
    pop_percent = 100;
    repeat (600) step();
    pop_percent = 0;
    begin
      int start;
      start = transfers;
      repeat (200) step();
      $display("request_intake: %0d transfers in 200 cycles into an empty store", transfers - start);
      check(transfers - start >= 120, "a burst of at least three transfers in five cycles");
    end
    pop_percent = 100;
    repeat (600) step();

    $display("request_intake: main reset in mid-traffic");
    request_percent = 70;
    pop_percent = 50;
    control_percent = 5;
    solver_percent = 10;
    repeat (500) step();
    main_reset();
    repeat (3000) step();
    main_reset();
    request_percent = 100;
    repeat (1) step();
    check(transferred, "a transfer in the first cycle with the port open");
    request_percent = 50;
    repeat (3000) step();

    pop_percent = 100;
    request_percent = 0;
    repeat (800) step();
    check(requests.size() == 0, "every request came out at the end");
    check(request_pulses == transfers, $sformatf("%0d count_request pulses for %0d transfers", request_pulses, transfers));

    $display("request_intake: %0d transfers, %0d records in all", transfers, records);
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
