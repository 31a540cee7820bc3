// One transmit chain: IQ correction, three half-band stages per rail, two
// delta-sigma modulators and the sign-select mixer. The frame strobe that
// enters with each sample is delayed along the chain and opens every stage
// in the cycle its data arrives, so the modulators start from zero state
// with the first sample's outputs. A frame taken while the enable bit is 0
// clears the stages it passes and gives zeros on the lane.
module dstx_tile #(
  parameter int HB1_TAPS = 31
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  output logic [3:0]  ser_data
);

  import dstx_coef_pkg::*;

  localparam int STROBE_DELAYS = 18;
  localparam int RUN_DELAYS = 21;

  // Scan ports are stitched after placement.
  logic [2:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Resets
  // The ring reset is used as it comes, without a register, so the tile's
  // segment leaves reset on the same edge as the top's.
  logic core_reset_q;
  logic ring_reset;

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_rst_n;
  end

  assign ring_reset = !ring_rst_n;

  // Configuration ring
  logic [101:0] shadow;
  logic [101:0] working;
  logic         apply;
  logic         overload_i;
  logic         overload_q;

  dstx_tile_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .core_clk     (core_clk),
    .core_reset   (core_reset_q),
    .scan_en      (scan_en),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .overload_i   (overload_i),
    .overload_q   (overload_q),
    .shadow       (shadow),
    .working      (working),
    .apply        (apply)
  );

  // IQ correction
  logic               sample_load;
  logic [3:0]         phase_q;
  logic               result_q_strobe;
  logic               frame_enable;
  logic               frame_status_clear;
  logic signed [17:0] corrected_i;
  logic signed [17:0] corrected_q;

  assign sample_load = dfe_valid && !core_reset_q;

  dstx_iq_correct u_correct (
    .clk                (core_clk),
    .clear              (core_reset_q),
    .scan_en            (scan_en),
    .dfe_data           (dfe_data),
    .sample_load        (sample_load),
    .phase_strobe       (phase_q),
    .result_q_strobe    (result_q_strobe),
    .working            (working),
    .shadow             (shadow),
    .apply              (apply),
    .frame_enable       (frame_enable),
    .frame_status_clear (frame_status_clear),
    .corrected_i        (corrected_i),
    .corrected_q        (corrected_q)
  );

  // Frame strobes
  // Each frame's strobe runs along the chain with its enable and status
  // clear bits, so a disabled frame clears every stage as it passes, in the
  // place of its data.
  logic [STROBE_DELAYS:0] frame_q;
  logic [RUN_DELAYS:1]    enabled_q;
  logic [STROBE_DELAYS:1] status_clear_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      frame_q <= '0;
      enabled_q <= '0;
      status_clear_q <= '0;
    end else begin
      frame_q <= {frame_q[STROBE_DELAYS-1:0], sample_load};
      enabled_q <= {enabled_q[RUN_DELAYS-1:1], frame_q[0] && frame_enable};
      status_clear_q <= {status_clear_q[STROBE_DELAYS-1:1], frame_q[0] && frame_status_clear};
    end
  end

  assign phase_q = frame_q[3:0];
  assign result_q_strobe = frame_q[5];

  // Half-band stages
  logic               hb2_load;
  logic               hb2_flush;
  logic               hb3_flush;
  logic               hb1_flush;
  logic               hb2_take_centre;
  logic               hb3_take_centre;
  logic signed [17:0] hb1_centre [2];
  logic signed [17:0] hb1_odd [2];
  logic signed [17:0] hb2_centre [2];
  logic signed [17:0] hb2_odd [2];
  logic signed [17:0] hb3_centre [2];
  logic signed [17:0] hb3_odd [2];
  logic signed [17:0] corrected [2];

  assign corrected[0] = corrected_i;
  assign corrected[1] = corrected_q;
  assign hb2_take_centre = frame_q[11];
  assign hb2_load = frame_q[11] || frame_q[13];
  assign hb1_flush = frame_q[6] && !enabled_q[6];
  assign hb2_flush = (frame_q[11] && !enabled_q[11]) || (frame_q[13] && !enabled_q[13]);
  assign hb3_take_centre = frame_q[15] || frame_q[17];
  assign hb3_flush = |(frame_q[18:15] & ~enabled_q[18:15]);

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    dstx_halfband #(
      .STAGE  (1),
      .TAPS   (HB1_TAPS),
      .PERIOD (4),
      .GATED  (1'b1)
    ) u_hb1 (
      .clk        (core_clk),
      .clear      (core_reset_q),
      .scan_en    (scan_en),
      .load       (frame_q[6]),
      .flush      (hb1_flush),
      .sample_in  (corrected[rail]),
      .centre_out (hb1_centre[rail]),
      .odd_out    (hb1_odd[rail])
    );

    dstx_halfband #(
      .STAGE  (2),
      .TAPS   (HB2_TAPS),
      .PERIOD (2),
      .GATED  (1'b1)
    ) u_hb2 (
      .clk        (core_clk),
      .clear      (core_reset_q),
      .scan_en    (scan_en),
      .load       (hb2_load),
      .flush      (hb2_flush),
      .sample_in  (hb2_take_centre ? hb1_centre[rail] : hb1_odd[rail]),
      .centre_out (hb2_centre[rail]),
      .odd_out    (hb2_odd[rail])
    );

    dstx_halfband #(
      .STAGE  (3),
      .TAPS   (HB3_TAPS),
      .PERIOD (1),
      .GATED  (1'b0)
    ) u_hb3 (
      .clk        (core_clk),
      .clear      (core_reset_q),
      .scan_en    (scan_en),
      .load       (1'b1),
      .flush      (hb3_flush),
      .sample_in  (hb3_take_centre ? hb2_centre[rail] : hb2_odd[rail]),
      .centre_out (hb3_centre[rail]),
      .odd_out    (hb3_odd[rail])
    );
  end

  // Modulators
  // A frame's eight HB3 outputs reach the modulators in the four cycles
  // after its strobe has passed stage 18.
  logic       modulator_run_q;
  logic       frame_flag_clear_q;
  logic       flag_clear;
  logic [1:0] decision_i;
  logic [1:0] decision_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      modulator_run_q <= 1'b0;
      frame_flag_clear_q <= 1'b0;
    end else begin
      modulator_run_q <= |enabled_q[21:18];
      if (frame_q[18]) begin
        frame_flag_clear_q <= status_clear_q[18];
      end
    end
  end

  assign flag_clear = core_reset_q || frame_flag_clear_q;

  dstx_dsm u_mod_i (
    .clk           (core_clk),
    .run           (modulator_run_q),
    .flag_clear    (flag_clear),
    .sample_first  (hb3_centre[0]),
    .sample_second (hb3_odd[0]),
    .decision      (decision_i),
    .overload      (overload_i)
  );

  dstx_dsm u_mod_q (
    .clk           (core_clk),
    .run           (modulator_run_q),
    .flag_clear    (flag_clear),
    .sample_first  (hb3_centre[1]),
    .sample_second (hb3_odd[1]),
    .decision      (decision_q),
    .overload      (overload_q)
  );

  // Mixer and output register
  logic       output_run_q;
  logic [3:0] ser_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      output_run_q <= 1'b0;
    end else begin
      output_run_q <= modulator_run_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q || !output_run_q) begin
      ser_q <= '0;
    end else begin
      ser_q <= {!decision_q[1], !decision_i[1], decision_q[0], decision_i[0]};
    end
  end

  assign ser_data = ser_q;

endmodule
