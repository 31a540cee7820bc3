// Third-order lowpass delta-sigma modulator, two decisions per cycle.
// The first decision is the sign of the registered s3. Each integrator's
// state two steps on is one carry-save sum and one carry-propagate add of
// registered values, formed for both values of the second decision and
// clamped, and the second decision selects between them at the register.
module dstx_dsm (
  input  logic               clk,
  input  logic               run,
  input  logic               flag_clear,
  input  logic signed [17:0] sample_first,
  input  logic signed [17:0] sample_second,
  output logic [1:0]         decision,
  output logic               overload
);

  localparam int S1_BITS = 21;
  localparam int S2_BITS = 24;
  localparam int S3_BITS = 25;
  localparam int N1_BITS = S1_BITS + 2;
  localparam int N2_BITS = S2_BITS + 2;
  localparam int N3_BITS = S3_BITS + 2;
  localparam int SUM_BITS = N3_BITS;

  localparam longint F1 = 64'sd1 << 17;
  localparam longint F2 = 64'sd1 << 20;
  localparam longint F3 = 64'sd1 << 22;

  typedef logic [SUM_BITS-1:0] sum_t;

  function automatic sum_t carry_save_sum(input sum_t a, input sum_t b, input sum_t c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_t carry_save_carry(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic signed [S1_BITS-1:0] s1_q;
  logic signed [S2_BITS-1:0] s2_q;
  logic signed [S3_BITS-1:0] s3_q;

  sum_t s1_wide;
  sum_t s2_wide;
  sum_t s3_wide;
  sum_t first_wide;
  sum_t second_wide;

  assign s1_wide = sum_t'(s1_q);
  assign s2_wide = sum_t'(s2_q);
  assign s3_wide = sum_t'(s3_q);
  assign first_wide = sum_t'(sample_first);
  assign second_wide = sum_t'(sample_second);

  // First decision
  logic v0;

  assign v0 = ~s3_q[S3_BITS-1];

  // Second decision
  sum_t t3_constant;
  sum_t t3_save;
  sum_t t3_carry;
  sum_t t3;
  logic v1;

  assign t3_constant = v0 ? sum_t'(-F3) : sum_t'(F3);
  assign t3_save = carry_save_sum(s3_wide, s2_wide, t3_constant);
  assign t3_carry = carry_save_carry(s3_wide, s2_wide, t3_constant);
  assign t3 = t3_save + t3_carry;
  assign v1 = ~t3[SUM_BITS-1];

  // Shared first carry-save level
  sum_t n1_save;
  sum_t n1_carry;
  sum_t n2_save;
  sum_t n2_carry;
  sum_t n3_save;
  sum_t n3_carry;

  assign n1_save = carry_save_sum(s1_wide, first_wide, second_wide);
  assign n1_carry = carry_save_carry(s1_wide, first_wide, second_wide);
  assign n2_save = carry_save_sum(s2_wide, s1_wide << 1, first_wide);
  assign n2_carry = carry_save_carry(s2_wide, s1_wide << 1, first_wide);
  assign n3_save = carry_save_sum(s3_wide, s2_wide << 1, s1_wide);
  assign n3_carry = carry_save_carry(s3_wide, s2_wide << 1, s1_wide);

  // Candidates for both second decisions
  logic [S1_BITS-1:0] s1_candidate [2];
  logic [S2_BITS-1:0] s2_candidate [2];
  logic [S3_BITS-1:0] s3_candidate [2];
  logic               clamped [2];

  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    localparam longint SECOND = (branch == 1) ? 64'sd1 : -64'sd1;

    // Feedback constants for v0 = +1 and v0 = -1
    localparam sum_t N1_POSITIVE = sum_t'(-(64'sd1 + SECOND) * F1);
    localparam sum_t N1_NEGATIVE = sum_t'(-(-64'sd1 + SECOND) * F1);
    localparam sum_t N2_POSITIVE = sum_t'(-(F1 + F2) - SECOND * F2);
    localparam sum_t N2_NEGATIVE = sum_t'((F1 + F2) - SECOND * F2);
    localparam sum_t N3_POSITIVE = sum_t'(-(F2 + F3) - SECOND * F3);
    localparam sum_t N3_NEGATIVE = sum_t'((F2 + F3) - SECOND * F3);

    sum_t n1_constant;
    sum_t n2_constant;
    sum_t n3_constant;
    logic [N1_BITS-1:0] n1_save_final;
    logic [N1_BITS-1:0] n1_carry_final;
    logic [N2_BITS-1:0] n2_save_final;
    logic [N2_BITS-1:0] n2_carry_final;
    logic [N3_BITS-1:0] n3_save_final;
    logic [N3_BITS-1:0] n3_carry_final;
    logic [N1_BITS-1:0] n1;
    logic [N2_BITS-1:0] n2;
    logic [N3_BITS-1:0] n3;
    logic n1_over;
    logic n2_over;
    logic n3_over;

    assign n1_constant = v0 ? N1_POSITIVE : N1_NEGATIVE;
    assign n2_constant = v0 ? N2_POSITIVE : N2_NEGATIVE;
    assign n3_constant = v0 ? N3_POSITIVE : N3_NEGATIVE;

    assign n1_save_final = N1_BITS'(carry_save_sum(n1_save, n1_carry, n1_constant));
    assign n1_carry_final = N1_BITS'(carry_save_carry(n1_save, n1_carry, n1_constant));
    assign n2_save_final = N2_BITS'(carry_save_sum(n2_save, n2_carry, n2_constant));
    assign n2_carry_final = N2_BITS'(carry_save_carry(n2_save, n2_carry, n2_constant));
    assign n3_save_final = N3_BITS'(carry_save_sum(n3_save, n3_carry, n3_constant));
    assign n3_carry_final = N3_BITS'(carry_save_carry(n3_save, n3_carry, n3_constant));

    assign n1 = n1_save_final + n1_carry_final;
    assign n2 = n2_save_final + n2_carry_final;
    assign n3 = n3_save_final + n3_carry_final;

    // Clamp to register range
    assign n1_over = (n1[N1_BITS-1:S1_BITS-1] != {3{n1[N1_BITS-1]}});
    assign n2_over = (n2[N2_BITS-1:S2_BITS-1] != {3{n2[N2_BITS-1]}});
    assign n3_over = (n3[N3_BITS-1:S3_BITS-1] != {3{n3[N3_BITS-1]}});

    assign s1_candidate[branch] = n1_over ? {n1[N1_BITS-1], {(S1_BITS-1){~n1[N1_BITS-1]}}} : n1[S1_BITS-1:0];
    assign s2_candidate[branch] = n2_over ? {n2[N2_BITS-1], {(S2_BITS-1){~n2[N2_BITS-1]}}} : n2[S2_BITS-1:0];
    assign s3_candidate[branch] = n3_over ? {n3[N3_BITS-1], {(S3_BITS-1){~n3[N3_BITS-1]}}} : n3[S3_BITS-1:0];
    assign clamped[branch] = n1_over | n2_over | n3_over;
  end

  // Integrator registers
  always_ff @(posedge clk) begin
    if (run) begin
      s1_q <= s1_candidate[v1];
      s2_q <= s2_candidate[v1];
      s3_q <= s3_candidate[v1];
    end else begin
      s1_q <= '0;
      s2_q <= '0;
      s3_q <= '0;
    end
  end

  // Decisions toward the mixer
  logic [1:0] decision_q;

  always_ff @(posedge clk) begin
    decision_q <= {v1, v0};
  end

  assign decision = decision_q;

  // Sticky overload
  logic overload_q;

  always_ff @(posedge clk) begin
    if (flag_clear) begin
      overload_q <= 1'b0;
    end else if (run && clamped[v1]) begin
      overload_q <= 1'b1;
    end
  end

  assign overload = overload_q;

endmodule
