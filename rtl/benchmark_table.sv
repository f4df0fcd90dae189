// Benchmark table

module benchmark_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        control_request,
  input  logic        control_write,
  input  logic [6:0]  control_address,
  input  logic [63:0] control_wdata,
  output logic        control_grant,
  output logic        control_rvalid,

  input  logic        solver_request,
  input  logic        solver_write,
  input  logic [6:0]  solver_address,
  input  logic [63:0] solver_wdata,
  output logic        solver_grant,
  output logic        solver_rvalid,

  input  logic        dispatch_request,
  input  logic [6:0]  dispatch_address,
  output logic        dispatch_grant,
  output logic        dispatch_rvalid,

  output logic [63:0] rdata
);

  logic        access;
  logic        access_write;
  logic [6:0]  access_address;
  logic [63:0] access_wdata;
  logic [63:0] macro_data;

  logic        control_read_pending;
  logic        solver_read_pending;
  logic        dispatch_read_pending;
  logic        read_clk;

  // grant by fixed priority
  assign control_grant = control_request;
  assign solver_grant = solver_request & ~control_request;
  assign dispatch_grant = dispatch_request & ~control_request & ~solver_request;

  // select the granted access
  assign access = control_request | solver_request | dispatch_request;

  always_comb begin
    if (control_request) begin
      access_write = control_write;
      access_address = control_address;
      access_wdata = control_wdata;
    end else if (solver_request) begin
      access_write = solver_write;
      access_address = solver_address;
      access_wdata = solver_wdata;
    end else begin
      access_write = 1'b0;
      access_address = dispatch_address;
      access_wdata = solver_wdata;
    end
  end

  sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (access),
    .write_enable (access_write),
    .address      (access_address),
    .write_data   (access_wdata),
    .read_data    (macro_data)
  );

  // track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      control_read_pending <= 1'b0;
      solver_read_pending <= 1'b0;
      dispatch_read_pending <= 1'b0;
      control_rvalid <= 1'b0;
      solver_rvalid <= 1'b0;
      dispatch_rvalid <= 1'b0;
    end else begin
      control_read_pending <= control_grant & ~control_write;
      solver_read_pending <= solver_grant & ~solver_write;
      dispatch_read_pending <= dispatch_grant;
      control_rvalid <= control_read_pending;
      solver_rvalid <= solver_read_pending;
      dispatch_rvalid <= dispatch_read_pending;
    end
  end

  // read register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (control_read_pending | solver_read_pending | dispatch_read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_data;
  end

endmodule
