// Benchmark table testbench

module benchmark_table_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         control_request = 1'b0;
  logic         control_write = 1'b0;
  logic [6:0]   control_address = '0;
  logic [63:0] control_wdata = '0;
  logic         control_grant;
  logic         control_rvalid;
  logic         solver_request = 1'b0;
  logic         solver_write = 1'b0;
  logic [6:0]   solver_address = '0;
  logic [63:0]  solver_wdata = '0;
  logic         solver_grant;
  logic         solver_rvalid;
  logic         dispatch_request = 1'b0;
  logic [6:0]   dispatch_address = '0;
  logic         dispatch_grant;
  logic         dispatch_rvalid;
  logic [63:0] rdata;

  logic [63:0] expected_memory [128];
  typedef struct {
    int           due;
    int           requester;
    logic [63:0] data;
  } read_t;

  read_t        reads_in_flight [$];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           reads_seen [3] = '{0, 0, 0};
  int           writes_seen = 0;

  benchmark_table dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .control_request (control_request),
    .control_write   (control_write),
    .control_address (control_address),
    .control_wdata   (control_wdata),
    .control_grant   (control_grant),
    .control_rvalid  (control_rvalid),
    .solver_request  (solver_request),
    .solver_write    (solver_write),
    .solver_address  (solver_address),
    .solver_wdata    (solver_wdata),
    .solver_grant    (solver_grant),
    .solver_rvalid   (solver_rvalid),
    .dispatch_request (dispatch_request),
    .dispatch_address (dispatch_address),
    .dispatch_grant   (dispatch_grant),
    .dispatch_rvalid  (dispatch_rvalid),
    .rdata           (rdata)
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

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  initial begin
    $display("benchmark_table: filling the table through the control port");
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // fill every entry
    for (int i = 0; i < 128; i++) begin
      control_request = 1'b1;
      control_write = 1'b1;
      control_address = 7'(i);
      control_wdata = random_word();
      expected_memory[i] = control_wdata;
      @(negedge clk);
    end
    control_request = 1'b0;
    control_write = 1'b0;
    @(negedge clk);

    // check the macro
    for (int i = 0; i < 128; i++) begin
      check(dut.u_sram.u_macro.mem[i] == expected_memory[i], $sformatf("macro word %0d", i));
    end
    $display("benchmark_table: %0d checks after the fill", passed);

    $display("benchmark_table: random traffic from three requesters for %0d cycles", CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare read data two cycles after the grant
      begin
        int   requester;
        logic [2:0] rvalid;
        requester = -1;
        rvalid = {dispatch_rvalid, solver_rvalid, control_rvalid};
        if (reads_in_flight.size() > 0 && reads_in_flight[0].due == cycle) begin
          read_t read;
          read = reads_in_flight.pop_front();
          requester = read.requester;
          check(rdata == read.data, $sformatf("rdata of requester %0d", requester));
          reads_seen[requester]++;
        end
        for (int r = 0; r < 3; r++) begin
          check(rvalid[r] == (r == requester), $sformatf("rvalid of requester %0d", r));
        end
      end

      // new requests once granted, held otherwise
      if (!control_request || control_grant) begin
        control_request = ($urandom_range(0, 9) == 0);
        control_write = 1'($urandom_range(0, 1));
        control_address = 7'($urandom());
        control_wdata = random_word();
      end
      if (!solver_request || solver_grant) begin
        solver_request = ($urandom_range(0, 3) == 0);
        solver_write = ($urandom_range(0, 3) == 0);
        solver_address = 7'($urandom());
        solver_wdata = random_word();
      end
      if (!dispatch_request || dispatch_grant) begin
        dispatch_request = ($urandom_range(0, 1) == 0);
        dispatch_address = 7'($urandom());
      end
      #1;

      // grants by fixed priority
      check(control_grant == control_request, "control grant");
      check(solver_grant == (solver_request & ~control_request), "solver grant");
      check(dispatch_grant == (dispatch_request & ~control_request & ~solver_request), "dispatch grant");

      if (control_grant && !control_write) begin
        reads_in_flight.push_back('{cycle + 2, 0, expected_memory[control_address]});
      end
      if (solver_grant && !solver_write) begin
        reads_in_flight.push_back('{cycle + 2, 1, expected_memory[solver_address]});
      end
      if (dispatch_grant) begin
        reads_in_flight.push_back('{cycle + 2, 2, expected_memory[dispatch_address]});
      end
      if (control_grant && control_write) begin
        expected_memory[control_address] = control_wdata;
        writes_seen++;
      end
      if (solver_grant && solver_write) begin
        expected_memory[solver_address] = solver_wdata;
        writes_seen++;
      end
    end

    // a reset clears the read valids of reads in flight
    $display("benchmark_table: reset with reads in flight");
    control_request = 1'b0;
    solver_request = 1'b0;
    dispatch_request = 1'b1;
    dispatch_address = 7'd5;
    @(negedge clk);
    reset = 1'b1;
    dispatch_request = 1'b0;
    @(negedge clk);
    check(!dispatch_rvalid, "rvalid cleared by reset");
    reset = 1'b0;
    @(negedge clk);
    check(!dispatch_rvalid && !solver_rvalid && !control_rvalid, "no rvalid after reset");

    // the contents stay through reset
    dispatch_request = 1'b1;
    dispatch_address = 7'd77;
    @(negedge clk);
    dispatch_request = 1'b0;
    @(negedge clk);
    check(dispatch_rvalid && rdata == expected_memory[77], "contents kept through reset");

    $display("benchmark_table: %0d writes, reads %0d control, %0d solver, %0d dispatcher",
             writes_seen, reads_seen[0], reads_seen[1], reads_seen[2]);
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
