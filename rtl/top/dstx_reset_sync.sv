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

  dstx_reset_bypass u_bypass (
    .synchronized_n (synchronized_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (test_mode),
    .rst_n          (rst_n)
  );

endmodule
