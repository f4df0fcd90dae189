// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_async,
  output logic logic_reset,
  output logic port_reset,
  output logic early_reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // sample the raw pin, then shift
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign early_reset = stage2;
  assign logic_reset = stage3;

  // Hold the ports closed from the second stage until the fourth has released, so that they close a
  // cycle before the logic enters reset and open a cycle after it leaves. The third stage keeps them
  // closed through a pulse too short to reach the fourth.
  assign port_reset = stage2 | stage3 | stage4;

endmodule
