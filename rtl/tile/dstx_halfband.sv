// Half-band interpolator by two for one rail.
// Each input gives the centre sample, taken from the delay line, and the
// odd-phase output, which is the sum of the symmetric pairs times their
// coefficients, rounded half up and saturated to 18 bits. The pair sums,
// the products and the final sum are registered stages that load one cycle
// after another, each behind its own clock gate when the stage runs below
// the clock rate. A flush in place of a load clears the history.
module dstx_halfband #(
  parameter int STAGE  = 1,
  parameter int TAPS   = 23,
  parameter int PERIOD = 4,
  parameter bit GATED  = 1'b1
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               load,
  input  logic               flush,
  input  logic signed [17:0] sample_in,
  output logic signed [17:0] centre_out,
  output logic signed [17:0] odd_out
);

  import dstx_coef_pkg::*;

  localparam int PAIRS = (TAPS + 1) / 4;
  localparam bit GROUPED = (PAIRS > 3);
  localparam int STAGES = GROUPED ? 4 : 3;
  localparam int FIRST_GROUP = (PAIRS + 1) / 2;
  localparam int CENTRE_STAGE = (STAGES > PERIOD) ? STAGES - PERIOD : 0;
  localparam int LINE = 2 * PAIRS;
  localparam int PRODUCT_BITS = 35;
  localparam int SUM_BITS = 38;

  function automatic logic signed [COEF_BITS-1:0] coefficient(input int pair);
    case (STAGE)
      1: return hb1_coef(TAPS, pair);
      2: return hb2_coef(TAPS, pair);
      default: return hb3_coef(TAPS, pair);
    endcase
  endfunction

  function automatic logic signed [17:0] round_saturate(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-1:0] shifted;
    shifted = value >>> COEF_FRAC;
    if (shifted > SUM_BITS'(131071)) begin
      return 18'sd131071;
    end else if (shifted < -SUM_BITS'(131072)) begin
      return -18'sd131072;
    end else begin
      return shifted[17:0];
    end
  endfunction

  // Stage clocks
  logic [STAGES:0] stage_clk;

  if (GATED) begin : g_gated
    logic [STAGES:0] strobe;
    logic [STAGES:1] strobe_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        strobe_q <= '0;
      end else begin
        strobe_q <= strobe[STAGES-1:0];
      end
    end

    assign strobe = {strobe_q, load};

    for (genvar stage = 0; stage <= STAGES; stage++) begin : g_gate
      dstx_clock_gate u_gate (
        .clk       (clk),
        .enable    (strobe[stage] | clear),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[stage])
      );
    end
  end else begin : g_free
    logic unused_scan_en;

    assign unused_scan_en = scan_en;
    assign stage_clk = {(STAGES + 1){clk}};
  end

  // Delay line
  logic signed [17:0] line_q [LINE];

  always_ff @(posedge stage_clk[0]) begin
    for (int tap = 0; tap < LINE; tap++) begin
      if (clear || flush) begin
        line_q[tap] <= '0;
      end else if (GATED || load) begin
        line_q[tap] <= (tap == 0) ? sample_in : line_q[tap-1];
      end
    end
  end

  // Pair sums
  logic signed [18:0] pair_q [PAIRS];

  always_ff @(posedge stage_clk[1]) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (clear) begin
        pair_q[pair] <= '0;
      end else begin
        pair_q[pair] <= 19'(line_q[PAIRS-1-pair]) + 19'(line_q[PAIRS+pair]);
      end
    end
  end

  // Products
  logic signed [PRODUCT_BITS-1:0] product_q [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_product
    localparam logic signed [COEF_BITS-1:0] COEF = coefficient(pair);

    always_ff @(posedge stage_clk[2]) begin
      if (clear) begin
        product_q[pair] <= '0;
      end else begin
        product_q[pair] <= PRODUCT_BITS'(pair_q[pair] * COEF);
      end
    end
  end

  // Centre sample
  // The line may shift again before the last stage loads, so the centre
  // sample is carried through as many stages as that takes.
  logic signed [17:0] centre [CENTRE_STAGE+1];

  assign centre[0] = line_q[PAIRS];

  for (genvar stage = 1; stage <= CENTRE_STAGE; stage++) begin : g_centre
    logic signed [17:0] delayed_q;

    always_ff @(posedge stage_clk[stage]) begin
      if (clear) begin
        delayed_q <= '0;
      end else begin
        delayed_q <= centre[stage-1];
      end
    end

    assign centre[stage] = delayed_q;
  end

  // Final sum, rounding and saturation
  logic signed [17:0] centre_q;
  logic signed [17:0] odd_q;
  logic signed [SUM_BITS-1:0] total;

  if (GROUPED) begin : g_grouped
    logic signed [SUM_BITS-1:0] group_sum [2];
    logic signed [SUM_BITS-1:0] group_q [2];

    always_comb begin
      group_sum[0] = SUM_BITS'(1 << (COEF_FRAC - 1));
      group_sum[1] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair < FIRST_GROUP) begin
          group_sum[0] = group_sum[0] + SUM_BITS'(product_q[pair]);
        end else begin
          group_sum[1] = group_sum[1] + SUM_BITS'(product_q[pair]);
        end
      end
    end

    always_ff @(posedge stage_clk[3]) begin
      for (int group = 0; group < 2; group++) begin
        if (clear) begin
          group_q[group] <= '0;
        end else begin
          group_q[group] <= group_sum[group];
        end
      end
    end

    assign total = group_q[0] + group_q[1];
  end else begin : g_single
    always_comb begin
      total = SUM_BITS'(1 << (COEF_FRAC - 1));
      for (int pair = 0; pair < PAIRS; pair++) begin
        total = total + SUM_BITS'(product_q[pair]);
      end
    end
  end

  always_ff @(posedge stage_clk[STAGES]) begin
    if (clear) begin
      centre_q <= '0;
      odd_q <= '0;
    end else begin
      centre_q <= centre[CENTRE_STAGE];
      odd_q <= round_saturate(total);
    end
  end

  assign centre_out = centre_q;
  assign odd_out = odd_q;

endmodule
