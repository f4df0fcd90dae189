// Clock-gated data register

module data_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate opens in reset, so that the synchronous reset reaches the register.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      value <= '0;
    end
    else begin
      value <= next;
    end
  end

endmodule
