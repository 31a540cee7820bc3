diff -ruN ta/tests/latency_tb.sv tb_/tests/latency_tb.sv
--- a/tests/latency_tb.sv	2026-12-24 15:08:01.436254463 +0000
+++ b/tests/latency_tb.sv	2026-12-24 15:08:01.443449071 +0000
@@ -6,7 +6,7 @@
 
   localparam int CHAINS = 8;
   localparam int TOP_BITS = 82;
-  localparam int TILE_BITS = 104;
+  localparam int TILE_BITS = 106;
   localparam int BEFORE = 64;
   localparam int AFTER = 192;
   localparam int TIMEOUT_EDGES = 40000;
diff -ruN ta/tests/reset_x_tb.sv tb_/tests/reset_x_tb.sv
--- a/tests/reset_x_tb.sv	2026-12-24 15:08:01.436297864 +0000
+++ b/tests/reset_x_tb.sv	2026-12-24 15:08:01.595803964 +0000
@@ -307,6 +307,10 @@
         check_known($isunknown(dut.u_tile[k].u_mod_q.s3_q), $sformatf("tile %0d u_mod_q.s3_q", k));
         check_known($isunknown(dut.u_tile[k].u_mod_q.decision_q), $sformatf("tile %0d u_mod_q.decision_q", k));
         check_known($isunknown(dut.u_tile[k].u_mod_q.overload_q), $sformatf("tile %0d u_mod_q.overload_q", k));
+        check_known($isunknown(dut.u_tile[k].clip_i_q), $sformatf("tile %0d clip_i_q", k));
+        check_known($isunknown(dut.u_tile[k].clip_q_q), $sformatf("tile %0d clip_q_q", k));
+        check_known($isunknown(dut.u_tile[k].u_correct.clamp_i_q), $sformatf("tile %0d u_correct.clamp_i_q", k));
+        check_known($isunknown(dut.u_tile[k].u_correct.clamp_q_q), $sformatf("tile %0d u_correct.clamp_q_q", k));
         frame_phase[k] = dut.gen_chain[k].u_buffer.phase;
       end
     end
