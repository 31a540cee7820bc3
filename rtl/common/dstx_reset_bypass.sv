// Test-mode bypass of a reset synchronizer, built of kit cells
module dstx_reset_bypass (
  input  logic synchronized_n,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // Discrete gates keep the port behind an AND with test_mode, so that
  // test_mode held at 0 leaves the raw reset no path past the
  // synchronizer. A mapped multiplexer can carry a consensus term from
  // the port that constant propagation does not remove.
  logic test_mode_n;
  logic bypass_term;
  logic synchronized_term;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (port_rst_n),
    .B (test_mode),
    .Y (bypass_term)
  );

  AND2x2_ASAP7_75t_R u_synchronized_and (
    .A (synchronized_n),
    .B (test_mode_n),
    .Y (synchronized_term)
  );

  OR2x2_ASAP7_75t_R u_select_or (
    .A (bypass_term),
    .B (synchronized_term),
    .Y (rst_n)
  );

endmodule
