diff -ruN a/rtl/tile/dstx_tile.sv b/rtl/tile/dstx_tile.sv
--- a/rtl/tile/dstx_tile.sv
+++ b/rtl/tile/dstx_tile.sv
@@ -291,8 +291,11 @@
   end
 
   always_ff @(posedge core_clk) begin
+    // A quiet lane carries the pattern 1, 0, 1, 0 in time, which has no
+    // DC and no energy at the carrier, so an AC-coupled serializer keeps
+    // its baseline.
     if (core_reset_q || !output_run_q) begin
-      ser_q <= '0;
+      ser_q <= 4'b0101;
     end else begin
       ser_q <= {!decision_q[1], !decision_i[1], decision_q[0], decision_i[0]};
     end
diff -ruN a/rtl/top/dstx_top.sv b/rtl/top/dstx_top.sv
--- a/rtl/top/dstx_top.sv
+++ b/rtl/top/dstx_top.sv
@@ -191,7 +191,7 @@
 
     always_ff @(posedge core_clk) begin
       if (!core_rst_chain_n[k]) begin
-        ser_data[4*k +: 4] <= '0;
+        ser_data[4*k +: 4] <= 4'b0101;
       end else begin
         ser_data[4*k +: 4] <= tile_ser_data[4*k +: 4];
       end
