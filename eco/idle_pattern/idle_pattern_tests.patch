diff -ruN a/tests/latency_tb.sv b/tests/latency_tb.sv
--- a/tests/latency_tb.sv
+++ b/tests/latency_tb.sv
@@ -15,6 +15,12 @@
   localparam logic signed [15:0] IMPULSE_I = 16'sd16384;
   localparam logic signed [15:0] IMPULSE_Q = -16'sd12288;
 
+  // A quiet lane shows the idle pattern from the 6th edge of the core reset
+  // until the first sample's bits reach the output register after edge e0+29
+  localparam logic [3:0] IDLE_LANE = 4'b0101;
+  localparam int IDLE_FROM_EDGE = 6;
+  localparam int FIRST_SAMPLE_EDGE = 29;
+
   // Two copies of the top
   // Both get the same clocks, resets, ring traffic and DFE words, except
   // that the reference's words are zero.
@@ -89,6 +95,7 @@
   // Edge count and lane traces
   // Entry e of a trace is the value after core edge e.
   int          edge_count = 0;
+  int          release_edge = -1;
   logic [31:0] impulse_trace [$];
   logic [31:0] reference_trace [$];
 
@@ -186,6 +193,7 @@
     repeat (5) @(negedge ring_clk);
     ring_rst_n = 1'b1;
     core_rst_n = 1'b1;
+    release_edge = edge_count + 1;
     repeat (2) @(negedge ring_clk);
 
     // ring write and update
@@ -240,6 +248,28 @@
     $finish;
   end
 
+  // Idle pattern in both copies up to edge e0+28, then the model's cycle 0,
+  // which is 1111 on every lane
+  function automatic bit quiet_lane(int lane);
+    logic [3:0] seen;
+    for (int e = IDLE_FROM_EDGE; e <= release_edge + FIRST_SAMPLE_EDGE; e++) begin
+      seen = impulse_trace[e][4*lane +: 4];
+      if (e < release_edge + FIRST_SAMPLE_EDGE
+          && (seen !== IDLE_LANE || reference_trace[e][4*lane +: 4] !== IDLE_LANE)) begin
+        $display("FAULT lane %0d: %h after edge %0d with e0 at %0d, the idle pattern is %h", lane, seen, e, release_edge,
+                 IDLE_LANE);
+        return 1'b0;
+      end
+      if (e == release_edge + FIRST_SAMPLE_EDGE && (seen !== 4'hf || reference_trace[e][4*lane +: 4] !== 4'hf)) begin
+        $display("FAULT lane %0d: %h after edge e0+%0d, the model's cycle 0 is f", lane, seen, FIRST_SAMPLE_EDGE);
+        return 1'b0;
+      end
+    end
+    $display("QUIET lane %0d: idle pattern after edges %0d to e0+%0d, the model's cycle 0 after e0+%0d", lane,
+             IDLE_FROM_EDGE, FIRST_SAMPLE_EDGE - 1, FIRST_SAMPLE_EDGE);
+    return 1'b1;
+  endfunction
+
   // Report
   // One LANE line per chain and its traces around the read. The verdict
   // against the model is drawn from these lines.
@@ -247,6 +277,11 @@
     int faults;
 
     faults = 0;
+    foreach (read_edge[k]) begin
+      if (!quiet_lane(k)) begin
+        faults++;
+      end
+    end
     $display("TAPS %0d", dut_impulse.u_tile[0].HB1_TAPS);
     $display("IMPULSE %0d %0d", IMPULSE_I, IMPULSE_Q);
     foreach (read_edge[k]) begin
diff -ruN a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -9,6 +9,8 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int RING_RESET_CYCLES = 4;
   localparam int OUTPUT_CLEAR_EDGES = 6;
+  localparam int FIRST_SAMPLE_EDGE = 29;
+  localparam logic [31:0] IDLE_PORT = {8{4'b0101}};
   localparam int CORE_SETTLE_CYCLES = 6;
   localparam int RING_SETTLE_CYCLES = 3;
   localparam int RUN_CYCLES = 600;
@@ -197,12 +199,18 @@
   end
 
   // Ports
-  // ser_data reads 0 from the 6th edge of the core reset until its
-  // release, and must be known from then on.
+  // ser_data shows the idle pattern on every lane from the 6th edge of the
+  // core reset until edge e0+29, and then the first sample's bits. The run
+  // feeds no sample, so every lane repeats the modulators' frame for zero
+  // input (1111, 0000, 0000, 1111) from there on.
   logic output_checked;
   logic internal_checked;
   logic ring_checked;
 
+  function automatic logic [31:0] zero_input_port(int cycle);
+    return (cycle % 4 == 0 || cycle % 4 == 3) ? '1 : '0;
+  endfunction
+
   assign output_checked = core_edges_in_reset >= OUTPUT_CLEAR_EDGES;
   assign internal_checked = core_edges_after_release >= CORE_SETTLE_CYCLES;
   assign ring_checked = ring_edges_after_release >= RING_SETTLE_CYCLES;
@@ -214,8 +222,17 @@
       if (scan_out !== '0) begin
         fault($sformatf("scan_out is %h with scan_en low", scan_out));
       end
-      if (!core_released && ser_data !== '0) begin
-        fault($sformatf("ser_data is %h during the core reset", ser_data));
+      if (!core_released && ser_data !== IDLE_PORT) begin
+        fault($sformatf("ser_data is %h during the core reset, the idle pattern is %h", ser_data, IDLE_PORT));
+      end
+      if (core_released && core_edges_after_release <= FIRST_SAMPLE_EDGE && ser_data !== IDLE_PORT) begin
+        fault($sformatf("ser_data is %h after edge e0+%0d, the idle pattern is %h", ser_data,
+                        core_edges_after_release - 1, IDLE_PORT));
+      end
+      if (core_released && core_edges_after_release > FIRST_SAMPLE_EDGE
+          && ser_data !== zero_input_port(core_edges_after_release - FIRST_SAMPLE_EDGE - 1)) begin
+        fault($sformatf("ser_data is %h after edge e0+%0d, the modulators give %h for zero input", ser_data,
+                        core_edges_after_release - 1, zero_input_port(core_edges_after_release - FIRST_SAMPLE_EDGE - 1)));
       end
     end
   end
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -221,6 +221,17 @@
     assert not zero_frames_keep_reset_state(shifted)
 
 
+def test_disabled_frames_send_idle_pattern():
+    chain = model.Chain()
+    assert chain.frame(0, 0) == [0b1111, 0, 0, 0b1111]
+    chain.enabled = False
+    lanes = chain.frame(9000, -9000)
+    assert [[(lane >> bit) & 1 for bit in range(4)] for lane in lanes] == [[1, 0, 1, 0]] * 4
+    assert lanes != [0] * 4
+    chain.enabled = True
+    assert chain.frame(0, 0) == [0b1111, 0, 0, 0b1111]
+
+
 def test_chain_dc_passes_exactly():
     chain = model.Chain()
     for _ in range(40):
