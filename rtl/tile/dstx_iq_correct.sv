// Gain, phase and offset correction of one I/Q sample per frame.
// One 16x16 multiplier forms a*I, b*Q, c*I and d*Q in the four cycles of
// the frame, as two registered partial products that the accumulator adds
// to the offset term. The tile's settings are copied into the active set
// with the sample, so every sample is computed with one complete set and
// the enable and status clear bits travel with it.
module dstx_iq_correct (
  input  logic               clk,
  input  logic               clear,
  input  logic               scan_en,
  input  logic [31:0]        dfe_data,
  input  logic               sample_load,
  input  logic [3:0]         phase_strobe,
  input  logic               result_q_strobe,
  input  logic [101:0]       working,
  input  logic [101:0]       shadow,
  input  logic               apply,
  output logic               frame_enable,
  output logic               frame_status_clear,
  output logic signed [17:0] corrected_i,
  output logic signed [17:0] corrected_q
);

  localparam logic [101:0] SETTINGS_RESET = {1'b0, 1'b1, 18'd0, 18'd0, 16'd16384, 16'd0, 16'd0, 16'd16384};
  localparam int ACC_BITS = 33;

  // Feed and active coefficient set
  logic                feed_clk;
  logic signed [15:0]  feed_i_q;
  logic signed [15:0]  feed_q_q;
  logic [101:0]        active_q;

  dstx_clock_gate u_feed_gate (
    .clk       (clk),
    .enable    (sample_load | clear),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (clear) begin
      feed_i_q <= '0;
      feed_q_q <= '0;
    end else begin
      feed_i_q <= dfe_data[15:0];
      feed_q_q <= dfe_data[31:16];
    end
  end

  // A set applied in the cycle before phase 0 goes straight to the active set.
  always_ff @(posedge feed_clk) begin
    if (clear) begin
      active_q <= SETTINGS_RESET;
    end else begin
      active_q <= apply ? shadow : working;
    end
  end

  logic signed [15:0] coef_a;
  logic signed [15:0] coef_b;
  logic signed [15:0] coef_c;
  logic signed [15:0] coef_d;
  logic signed [17:0] offset_i;
  logic signed [17:0] offset_q;

  assign coef_a = active_q[15:0];
  assign coef_b = active_q[31:16];
  assign coef_c = active_q[47:32];
  assign coef_d = active_q[63:48];
  assign offset_i = active_q[81:64];
  assign offset_q = active_q[99:82];
  assign frame_enable = active_q[100];
  assign frame_status_clear = active_q[101];

  // Operand select
  logic signed [15:0] coef_operand;
  logic signed [15:0] data_operand;

  always_comb begin
    coef_operand = '0;
    data_operand = '0;
    if (phase_strobe[0]) begin
      coef_operand = coef_a;
      data_operand = feed_i_q;
    end
    if (phase_strobe[1]) begin
      coef_operand = coef_b;
      data_operand = feed_q_q;
    end
    if (phase_strobe[2]) begin
      coef_operand = coef_c;
      data_operand = feed_i_q;
    end
    if (phase_strobe[3]) begin
      coef_operand = coef_d;
      data_operand = feed_q_q;
    end
  end

  // Partial products
  logic signed [23:0] product_high_q;
  logic signed [24:0] product_low_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_high_q <= '0;
      product_low_q <= '0;
    end else begin
      product_high_q <= coef_operand * $signed(data_operand[15:8]);
      product_low_q <= coef_operand * $signed({1'b0, data_operand[7:0]});
    end
  end

  // Accumulator
  logic signed [ACC_BITS-1:0] offset_term_i;
  logic signed [ACC_BITS-1:0] offset_term_q;
  logic signed [ACC_BITS-1:0] acc_base;
  logic signed [ACC_BITS-1:0] acc_q;

  assign offset_term_i = ACC_BITS'($signed({offset_i, 12'h800}));
  assign offset_term_q = ACC_BITS'($signed({offset_q, 12'h800}));

  always_comb begin
    if (phase_strobe[1]) begin
      acc_base = offset_term_i;
    end else if (phase_strobe[3]) begin
      acc_base = offset_term_q;
    end else begin
      acc_base = acc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_base + (ACC_BITS'(product_high_q) <<< 8) + ACC_BITS'(product_low_q);
    end
  end

  // Rounded and saturated results
  logic signed [ACC_BITS-1:0] acc_shifted;
  logic signed [17:0]         acc_saturated;

  assign acc_shifted = acc_q >>> 12;

  always_comb begin
    if (acc_shifted > ACC_BITS'(131071)) begin
      acc_saturated = 18'sd131071;
    end else if (acc_shifted < -ACC_BITS'(131072)) begin
      acc_saturated = -18'sd131072;
    end else begin
      acc_saturated = acc_shifted[17:0];
    end
  end

  logic               result_i_clk;
  logic               result_q_clk;
  logic signed [17:0] result_i_q;
  logic signed [17:0] result_q_q;

  dstx_clock_gate u_result_i_gate (
    .clk       (clk),
    .enable    (phase_strobe[3] | clear),
    .scan_en   (scan_en),
    .gated_clk (result_i_clk)
  );

  dstx_clock_gate u_result_q_gate (
    .clk       (clk),
    .enable    (result_q_strobe | clear),
    .scan_en   (scan_en),
    .gated_clk (result_q_clk)
  );

  always_ff @(posedge result_i_clk) begin
    if (clear) begin
      result_i_q <= '0;
    end else begin
      result_i_q <= acc_saturated;
    end
  end

  always_ff @(posedge result_q_clk) begin
    if (clear) begin
      result_q_q <= '0;
    end else begin
      result_q_q <= acc_saturated;
    end
  end

  assign corrected_i = result_i_q;
  assign corrected_q = result_q_q;

endmodule
