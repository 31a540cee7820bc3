// The top's segment of the configuration ring: shift bits and shadow in
// ring_clk, working registers in core_clk, joined by a four-phase
// request and acknowledge. The core copies the shadow in the cycle its
// synchronized request is first seen and acknowledges in the same edge.
module dstx_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic [7:0]  overflow,
  input  logic [7:0]  underflow,
  output logic [55:0] delay,
  output logic [7:0]  chain_enable,
  output logic        run,
  output logic        flag_clear
);

  localparam int CONFIG_BITS = 66;
  localparam int SEGMENT_BITS = 82;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 1'b0, 8'hff, 56'd0};

  // status synchronizers
  logic [15:0] status;

  for (genvar i = 0; i < 8; i++) begin : gen_status
    dstx_sync #(
      .STAGES (2)
    ) u_overflow_sync (
      .clk (ring_clk),
      .d   (overflow[i]),
      .q   (status[i])
    );

    dstx_sync #(
      .STAGES (2)
    ) u_underflow_sync (
      .clk (ring_clk),
      .d   (underflow[i]),
      .q   (status[8+i])
    );
  end

  // handshake, ring side
  logic request;
  logic acknowledge;
  logic acknowledge_synchronized;
  logic idle;
  logic take_update;

  dstx_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synchronized)
  );

  assign idle = !request && !acknowledge_synchronized;
  assign take_update = ring_update && idle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (take_update) begin
      request <= 1'b1;
    end else if (request && acknowledge_synchronized) begin
      request <= 1'b0;
    end
  end

  // shift bits
  logic [SEGMENT_BITS-1:0] shift_bits;
  logic [CONFIG_BITS-1:0]  shadow;
  logic                    shift_load;
  logic                    shift_clk;

  assign shift_load = ring_capture || ring_shift || !ring_rst_n;

  dstx_clock_gate u_shift_gate (
    .clk       (ring_clk),
    .enable    (shift_load),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n) begin
      shift_bits <= {16'd0, CONFIG_RESET};
    end else if (ring_capture) begin
      shift_bits <= {status, shadow};
    end else begin
      shift_bits <= {ring_sdi, shift_bits[SEGMENT_BITS-1:1]};
    end
  end

  assign ring_sdo = shift_bits[0];

  // shadow
  // A ring reset clears the shadow only once the request is low, because
  // the core may still copy it for a few core cycles after the request
  // falls, and must then see the update's values, not the defaults.
  logic shadow_load;
  logic shadow_clear;
  logic shadow_clk;

  assign shadow_clear = !ring_rst_n && !request;
  assign shadow_load = take_update || shadow_clear;

  dstx_clock_gate u_shadow_gate (
    .clk       (ring_clk),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_clear) begin
      shadow <= CONFIG_RESET;
    end else if (take_update) begin
      shadow <= shift_bits[CONFIG_BITS-1:0];
    end
  end

  // handshake, core side
  logic request_synchronized;
  logic apply;

  dstx_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synchronized)
  );

  assign apply = request_synchronized && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= 1'b1;
    end else if (!request_synchronized) begin
      acknowledge <= 1'b0;
    end
  end

  // working registers
  logic [CONFIG_BITS-1:0] working;
  logic                   working_load;
  logic                   working_clk;

  assign working_load = apply || !core_rst_n;

  dstx_clock_gate u_working_gate (
    .clk       (core_clk),
    .enable    (working_load),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!core_rst_n) begin
      working <= CONFIG_RESET;
    end else begin
      working <= shadow;
    end
  end

  assign delay = working[55:0];
  assign chain_enable = working[63:56];
  assign run = working[64];
  assign flag_clear = working[65];

endmodule
