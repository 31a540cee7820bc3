diff -ruN a/rtl/tile/dstx_halfband.sv b/rtl/tile/dstx_halfband.sv
--- a/rtl/tile/dstx_halfband.sv	2026-12-24 14:26:53.201494188 +0000
+++ b/rtl/tile/dstx_halfband.sv	2026-12-24 14:27:04.861675691 +0000
@@ -18,7 +18,8 @@
   input  logic               flush,
   input  logic signed [17:0] sample_in,
   output logic signed [17:0] centre_out,
-  output logic signed [17:0] odd_out
+  output logic signed [17:0] odd_out,
+  output logic               clamp_out
 );
 
   import dstx_coef_pkg::*;
@@ -40,6 +41,12 @@
     endcase
   endfunction
 
+  function automatic logic out_of_range(input logic signed [SUM_BITS-1:0] value);
+    logic signed [SUM_BITS-1:0] shifted;
+    shifted = value >>> COEF_FRAC;
+    return (shifted > SUM_BITS'(131071)) || (shifted < -SUM_BITS'(131072));
+  endfunction
+
   function automatic logic signed [17:0] round_saturate(input logic signed [SUM_BITS-1:0] value);
     logic signed [SUM_BITS-1:0] shifted;
     shifted = value >>> COEF_FRAC;
@@ -149,6 +156,7 @@
   // Final sum, rounding and saturation
   logic signed [17:0] centre_q;
   logic signed [17:0] odd_q;
+  logic               clamp_q;
   logic signed [SUM_BITS-1:0] total;
 
   if (GROUPED) begin : g_grouped
@@ -191,13 +199,16 @@
     if (clear) begin
       centre_q <= '0;
       odd_q <= '0;
+      clamp_q <= 1'b0;
     end else begin
       centre_q <= centre[CENTRE_STAGE];
       odd_q <= round_saturate(total);
+      clamp_q <= out_of_range(total);
     end
   end
 
   assign centre_out = centre_q;
   assign odd_out = odd_q;
+  assign clamp_out = clamp_q;
 
 endmodule
diff -ruN a/rtl/tile/dstx_iq_correct.sv b/rtl/tile/dstx_iq_correct.sv
--- a/rtl/tile/dstx_iq_correct.sv	2026-12-24 14:26:53.201563438 +0000
+++ b/rtl/tile/dstx_iq_correct.sv	2026-12-24 14:27:04.861816545 +0000
@@ -18,7 +18,9 @@
   output logic               frame_enable,
   output logic               frame_status_clear,
   output logic signed [17:0] corrected_i,
-  output logic signed [17:0] corrected_q
+  output logic signed [17:0] corrected_q,
+  output logic               clamp_i,
+  output logic               clamp_q
 );
 
   localparam logic [101:0] SETTINGS_RESET = {1'b0, 1'b1, 18'd0, 18'd0, 16'd16384, 16'd0, 16'd0, 16'd16384};
@@ -141,8 +143,10 @@
   // Rounded and saturated results
   logic signed [ACC_BITS-1:0] acc_shifted;
   logic signed [17:0]         acc_saturated;
+  logic                       acc_out_of_range;
 
   assign acc_shifted = acc_q >>> 12;
+  assign acc_out_of_range = (acc_shifted > ACC_BITS'(131071)) || (acc_shifted < -ACC_BITS'(131072));
 
   always_comb begin
     if (acc_shifted > ACC_BITS'(131071)) begin
@@ -158,6 +162,8 @@
   logic               result_q_clk;
   logic signed [17:0] result_i_q;
   logic signed [17:0] result_q_q;
+  logic               clamp_i_q;
+  logic               clamp_q_q;
 
   dstx_clock_gate u_result_i_gate (
     .clk       (clk),
@@ -176,20 +182,26 @@
   always_ff @(posedge result_i_clk) begin
     if (clear) begin
       result_i_q <= '0;
+      clamp_i_q <= 1'b0;
     end else begin
       result_i_q <= acc_saturated;
+      clamp_i_q <= acc_out_of_range;
     end
   end
 
   always_ff @(posedge result_q_clk) begin
     if (clear) begin
       result_q_q <= '0;
+      clamp_q_q <= 1'b0;
     end else begin
       result_q_q <= acc_saturated;
+      clamp_q_q <= acc_out_of_range;
     end
   end
 
   assign corrected_i = result_i_q;
   assign corrected_q = result_q_q;
+  assign clamp_i = clamp_i_q;
+  assign clamp_q = clamp_q_q;
 
 endmodule
diff -ruN a/rtl/tile/dstx_tile.sv b/rtl/tile/dstx_tile.sv
--- a/rtl/tile/dstx_tile.sv	2026-12-24 14:26:53.201633288 +0000
+++ b/rtl/tile/dstx_tile.sv	2026-12-24 14:27:04.862017971 +0000
@@ -53,6 +53,8 @@
   logic         apply;
   logic         overload_i;
   logic         overload_q;
+  logic         clip_i;
+  logic         clip_q;
 
   dstx_tile_ring u_ring (
     .ring_clk     (ring_clk),
@@ -67,6 +69,8 @@
     .ring_capture (ring_capture),
     .overload_i   (overload_i),
     .overload_q   (overload_q),
+    .clip_i       (clip_i),
+    .clip_q       (clip_q),
     .shadow       (shadow),
     .working      (working),
     .apply        (apply)
@@ -80,6 +84,8 @@
   logic               frame_status_clear;
   logic signed [17:0] corrected_i;
   logic signed [17:0] corrected_q;
+  logic               correct_clamp_i;
+  logic               correct_clamp_q;
 
   assign sample_load = dfe_valid && !core_reset_q;
 
@@ -97,7 +103,9 @@
     .frame_enable       (frame_enable),
     .frame_status_clear (frame_status_clear),
     .corrected_i        (corrected_i),
-    .corrected_q        (corrected_q)
+    .corrected_q        (corrected_q),
+    .clamp_i            (correct_clamp_i),
+    .clamp_q            (correct_clamp_q)
   );
 
   // Frame strobes
@@ -137,6 +145,9 @@
   logic signed [17:0] hb3_centre [2];
   logic signed [17:0] hb3_odd [2];
   logic signed [17:0] corrected [2];
+  logic               hb1_clamp [2];
+  logic               hb2_clamp [2];
+  logic               hb3_clamp [2];
 
   assign corrected[0] = corrected_i;
   assign corrected[1] = corrected_q;
@@ -161,7 +172,8 @@
       .flush      (hb1_flush),
       .sample_in  (corrected[rail]),
       .centre_out (hb1_centre[rail]),
-      .odd_out    (hb1_odd[rail])
+      .odd_out    (hb1_odd[rail]),
+      .clamp_out  (hb1_clamp[rail])
     );
 
     dstx_halfband #(
@@ -177,7 +189,8 @@
       .flush      (hb2_flush),
       .sample_in  (hb2_take_centre ? hb1_centre[rail] : hb1_odd[rail]),
       .centre_out (hb2_centre[rail]),
-      .odd_out    (hb2_odd[rail])
+      .odd_out    (hb2_odd[rail]),
+      .clamp_out  (hb2_clamp[rail])
     );
 
     dstx_halfband #(
@@ -193,7 +206,8 @@
       .flush      (hb3_flush),
       .sample_in  (hb3_take_centre ? hb2_centre[rail] : hb2_odd[rail]),
       .centre_out (hb3_centre[rail]),
-      .odd_out    (hb3_odd[rail])
+      .odd_out    (hb3_odd[rail]),
+      .clamp_out  (hb3_clamp[rail])
     );
   end
 
@@ -240,6 +254,30 @@
     .overload      (overload_q)
   );
 
+  // Sticky clip flags
+  // Each stage registers its own clamp beside its output register, and the
+  // flags take those bits one cycle later, so no stage's sum logic reaches
+  // across the tile.
+  logic clip_i_q;
+  logic clip_q_q;
+
+  always_ff @(posedge core_clk) begin
+    if (flag_clear) begin
+      clip_i_q <= 1'b0;
+      clip_q_q <= 1'b0;
+    end else begin
+      if (correct_clamp_i || hb1_clamp[0] || hb2_clamp[0] || hb3_clamp[0]) begin
+        clip_i_q <= 1'b1;
+      end
+      if (correct_clamp_q || hb1_clamp[1] || hb2_clamp[1] || hb3_clamp[1]) begin
+        clip_q_q <= 1'b1;
+      end
+    end
+  end
+
+  assign clip_i = clip_i_q;
+  assign clip_q = clip_q_q;
+
   // Mixer and output register
   logic       output_run_q;
   logic [3:0] ser_q;
diff -ruN a/rtl/tile/dstx_tile_ring.sv b/rtl/tile/dstx_tile_ring.sv
--- a/rtl/tile/dstx_tile_ring.sv	2026-12-24 14:26:53.201697198 +0000
+++ b/rtl/tile/dstx_tile_ring.sv	2026-12-24 14:27:04.861907254 +0000
@@ -16,17 +16,19 @@
   input  logic         ring_capture,
   input  logic         overload_i,
   input  logic         overload_q,
+  input  logic         clip_i,
+  input  logic         clip_q,
   output logic [101:0] shadow,
   output logic [101:0] working,
   output logic         apply
 );
 
   localparam int CONFIG_BITS = 102;
-  localparam int SEGMENT_BITS = 104;
+  localparam int SEGMENT_BITS = 106;
   localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 1'b1, 18'd0, 18'd0, 16'd16384, 16'd0, 16'd0, 16'd16384};
 
   // Status synchronizers
-  logic [1:0] status;
+  logic [3:0] status;
 
   dstx_sync #(
     .STAGES (2)
@@ -46,6 +48,24 @@
     .q     (status[1])
   );
 
+  dstx_sync #(
+    .STAGES (2)
+  ) u_clip_i_sync (
+    .clk   (ring_clk),
+    .reset (ring_reset),
+    .d     (clip_i),
+    .q     (status[2])
+  );
+
+  dstx_sync #(
+    .STAGES (2)
+  ) u_clip_q_sync (
+    .clk   (ring_clk),
+    .reset (ring_reset),
+    .d     (clip_q),
+    .q     (status[3])
+  );
+
   // Handshake, ring side
   logic request_q;
   logic acknowledge_q;
@@ -87,7 +107,7 @@
 
   always_ff @(posedge shift_clk) begin
     if (ring_reset) begin
-      shift_q <= {2'b00, CONFIG_RESET};
+      shift_q <= {4'b0000, CONFIG_RESET};
     end else if (ring_capture) begin
       shift_q <= {status, shadow_q};
     end else begin
