// Terms table testbench

module terms_table_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         control_request = 1'b0;
  logic         control_write = 1'b0;
  logic [9:0]   control_address = '0;
  logic [127:0] control_wdata = '0;
  logic         control_grant;
  logic         control_rvalid;
  logic         solver_request = 1'b0;
  logic [9:0]   solver_address = '0;
  logic         solver_grant;
  logic         solver_rvalid;
  logic         intake_request = 1'b0;
  logic [9:0]   intake_address = '0;
  logic         intake_grant;
  logic         intake_rvalid;
  logic [127:0] rdata;

  logic [127:0] expected_memory [1024];
  typedef struct {
    int           due;
    int           requester;
    logic [127:0] data;
  } read_t;

  read_t        reads_in_flight [$];
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  int           reads_seen [3] = '{0, 0, 0};
  int           writes_seen = 0;

  terms_table dut (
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
    .solver_address  (solver_address),
    .solver_grant    (solver_grant),
    .solver_rvalid   (solver_rvalid),
    .intake_request  (intake_request),
    .intake_address  (intake_address),
    .intake_grant    (intake_grant),
    .intake_rvalid   (intake_rvalid),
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

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // read a macro word through the hierarchy
  function automatic logic [127:0] bank_word(input logic [9:0] address);
    case (address[9:8])
      2'd0: return dut.banks[0].u_sram.u_macro.mem[address[7:0]];
      2'd1: return dut.banks[1].u_sram.u_macro.mem[address[7:0]];
      2'd2: return dut.banks[2].u_sram.u_macro.mem[address[7:0]];
      default: return dut.banks[3].u_sram.u_macro.mem[address[7:0]];
    endcase
  endfunction

  initial begin
    $display("terms_table: filling the table through the control port");
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // fill every entry
    for (int i = 0; i < 1024; i++) begin
      control_request = 1'b1;
      control_write = 1'b1;
      control_address = 10'(i);
      control_wdata = random_word();
      expected_memory[i] = control_wdata;
      @(negedge clk);
    end
    control_request = 1'b0;
    control_write = 1'b0;
    @(negedge clk);

    // check the banks by the top index bits
    for (int i = 0; i < 1024; i++) begin
      check(bank_word(10'(i)) == expected_memory[i], $sformatf("bank word %0d", i));
    end
    $display("terms_table: %0d checks after the fill", passed);

    $display("terms_table: random traffic from three requesters for %0d cycles", CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare read data two cycles after the grant
      begin
        int   requester;
        logic [2:0] rvalid;
        requester = -1;
        rvalid = {intake_rvalid, solver_rvalid, control_rvalid};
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
        control_address = 10'($urandom());
        control_wdata = random_word();
      end
      if (!solver_request || solver_grant) begin
        solver_request = ($urandom_range(0, 3) == 0);
        solver_address = 10'($urandom());
      end
      if (!intake_request || intake_grant) begin
        intake_request = ($urandom_range(0, 1) == 0);
        intake_address = 10'($urandom());
      end
      #1;

      // grants by fixed priority
      check(control_grant == control_request, "control grant");
      check(solver_grant == (solver_request & ~control_request), "solver grant");
      check(intake_grant == (intake_request & ~control_request & ~solver_request), "intake grant");

      if (control_grant && !control_write) begin
        reads_in_flight.push_back('{cycle + 2, 0, expected_memory[control_address]});
      end
      if (solver_grant) begin
        reads_in_flight.push_back('{cycle + 2, 1, expected_memory[solver_address]});
      end
      if (intake_grant) begin
        reads_in_flight.push_back('{cycle + 2, 2, expected_memory[intake_address]});
      end
      if (control_grant && control_write) begin
        expected_memory[control_address] = control_wdata;
        writes_seen++;
      end
    end

    // a reset clears the read valids of reads in flight
    $display("terms_table: reset with reads in flight");
    control_request = 1'b0;
    solver_request = 1'b0;
    intake_request = 1'b1;
    intake_address = 10'd5;
    @(negedge clk);
    reset = 1'b1;
    intake_request = 1'b0;
    @(negedge clk);
    check(!intake_rvalid, "rvalid cleared by reset");
    reset = 1'b0;
    @(negedge clk);
    check(!intake_rvalid && !solver_rvalid && !control_rvalid, "no rvalid after reset");

    // the contents stay through reset
    intake_request = 1'b1;
    intake_address = 10'd777;
    @(negedge clk);
    intake_request = 1'b0;
    @(negedge clk);
    check(intake_rvalid && rdata == expected_memory[777], "contents kept through reset");

    $display("terms_table: %0d writes, reads %0d control, %0d solver, %0d intake",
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
