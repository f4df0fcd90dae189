// Terms table

module terms_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         control_request,
  input  logic         control_write,
  input  logic [9:0]   control_address,
  input  logic [127:0] control_wdata,
  output logic         control_grant,
  output logic         control_rvalid,

  input  logic         solver_request,
  input  logic [9:0]   solver_address,
  output logic         solver_grant,
  output logic         solver_rvalid,

  input  logic         intake_request,
  input  logic [9:0]   intake_address,
  output logic         intake_grant,
  output logic         intake_rvalid,

  output logic [127:0] rdata
);

  logic                 access;
  logic                 access_write;
  logic [9:0]           access_address;
  logic [3:0]           bank_enable;
  logic [3:0][127:0]    bank_data;

  logic                 control_read_pending;
  logic                 solver_read_pending;
  logic                 intake_read_pending;
  logic                 read_pending;
  logic [1:0]           read_bank;
  logic                 read_clk;

  // grant by fixed priority
  assign control_grant = control_request;
  assign solver_grant = solver_request & ~control_request;
  assign intake_grant = intake_request & ~control_request & ~solver_request;

  // select the granted access
  assign access = control_request | solver_request | intake_request;
  assign access_write = control_request & control_write;

  always_comb begin
    if (control_request) begin
      access_address = control_address;
    end else if (solver_request) begin
      access_address = solver_address;
    end else begin
      access_address = intake_address;
    end
  end

  // banks by the top two index bits
  for (genvar i = 0; i < 4; i++) begin : banks
    assign bank_enable[i] = access & (access_address[9:8] == 2'(i));

    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[i]),
      .write_enable (access_write),
      .address      (access_address[7:0]),
      .write_data   (control_wdata),
      .read_data    (bank_data[i])
    );
  end

  // track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      control_read_pending <= 1'b0;
      solver_read_pending <= 1'b0;
      intake_read_pending <= 1'b0;
      control_rvalid <= 1'b0;
      solver_rvalid <= 1'b0;
      intake_rvalid <= 1'b0;
    end else begin
      control_read_pending <= control_grant & ~control_write;
      solver_read_pending <= solver_grant;
      intake_read_pending <= intake_grant;
      control_rvalid <= control_read_pending;
      solver_rvalid <= solver_read_pending;
      intake_rvalid <= intake_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= access_address[9:8];
  end

  assign read_pending = control_read_pending | solver_read_pending | intake_read_pending;

  // read register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= bank_data[read_bank];
  end

endmodule
