// Reset synchronizer with test bypass
module dstx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synchronized_n;

  // The kit has no scan flop with an asynchronous reset, so the port is
  // sampled as data and its assertion takes effect after the stages.
  dstx_sync #(
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (synchronized_n)
  );

  assign rst_n = test_mode ? port_rst_n : synchronized_n;

endmodule
