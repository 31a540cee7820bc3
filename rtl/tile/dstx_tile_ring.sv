// The tile's segment of the configuration ring and its crossing into core_clk.
// Shift bits and shadow live in ring_clk. An accepted update raises a
// request that the core sees after three stages; the core copies the
// shadow into its working registers in that cycle (the apply cycle) and
// raises the acknowledge, which returns through two stages.
module dstx_tile_ring (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         ring_sdi,
  output logic         ring_sdo,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  input  logic         overload_i,
  input  logic         overload_q,
  output logic [101:0] shadow,
  output logic [101:0] working,
  output logic         apply
);

  localparam int CONFIG_BITS = 102;
  localparam int SEGMENT_BITS = 104;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 1'b1, 18'd0, 18'd0, 16'd16384, 16'd0, 16'd0, 16'd16384};

  // Status synchronizers
  logic [1:0] status;

  dstx_sync #(
    .STAGES (2)
  ) u_overload_i_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (overload_i),
    .q     (status[0])
  );

  dstx_sync #(
    .STAGES (2)
  ) u_overload_q_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (overload_q),
    .q     (status[1])
  );

  // Handshake, ring side
  logic request_q;
  logic acknowledge_q;
  logic acknowledge_synchronized;
  logic take_update;

  dstx_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge_q),
    .q     (acknowledge_synchronized)
  );

  assign take_update = ring_update && !request_q && !acknowledge_synchronized;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q <= 1'b0;
    end else if (take_update) begin
      request_q <= 1'b1;
    end else if (acknowledge_synchronized) begin
      request_q <= 1'b0;
    end
  end

  // Shift bits
  logic [SEGMENT_BITS-1:0] shift_q;
  logic [CONFIG_BITS-1:0]  shadow_q;
  logic                    shift_clk;

  dstx_clock_gate u_shift_gate (
    .clk       (ring_clk),
    .enable    (ring_shift | ring_capture | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (ring_reset) begin
      shift_q <= {2'b00, CONFIG_RESET};
    end else if (ring_capture) begin
      shift_q <= {status, shadow_q};
    end else begin
      shift_q <= {ring_sdi, shift_q[SEGMENT_BITS-1:1]};
    end
  end

  assign ring_sdo = shift_q[0];

  // Shadow
  // A ring reset clears the shadow only once the request is low, because
  // the core may still copy it for a few core cycles after the request
  // falls and must then see the update's values.
  logic shadow_clear;
  logic shadow_clk;

  assign shadow_clear = ring_reset && !request_q;

  dstx_clock_gate u_shadow_gate (
    .clk       (ring_clk),
    .enable    (take_update | shadow_clear),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_clear) begin
      shadow_q <= CONFIG_RESET;
    end else if (take_update) begin
      shadow_q <= shift_q[CONFIG_BITS-1:0];
    end
  end

  assign shadow = shadow_q;

  // Handshake, core side
  logic request_synchronized;

  dstx_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (request_q),
    .q     (request_synchronized)
  );

  assign apply = request_synchronized && !acknowledge_q && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else if (apply) begin
      acknowledge_q <= 1'b1;
    end else if (!request_synchronized) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Working registers
  logic [CONFIG_BITS-1:0] working_q;
  logic                   working_clk;

  dstx_clock_gate u_working_gate (
    .clk       (core_clk),
    .enable    (apply | core_reset),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (core_reset) begin
      working_q <= CONFIG_RESET;
    end else begin
      working_q <= shadow_q;
    end
  end

  assign working = working_q;

endmodule
