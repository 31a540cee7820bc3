diff -ruN a/model/dstx_model.py b/model/dstx_model.py
--- a/model/dstx_model.py
+++ b/model/dstx_model.py
@@ -31,6 +31,9 @@
 DEFAULT_COEFS = {"a": 16384, "b": 0, "c": 0, "d": 16384,
                  "offset_i": 0, "offset_q": 0}
 
+# Idle pattern of a quiet lane from release 1.4: 1, 0, 1, 0 in time
+IDLE_LANE = 0b0101
+
 
 def signed_range(bits):
     return -(1 << (bits - 1)), (1 << (bits - 1)) - 1
@@ -227,8 +230,8 @@
     frame() takes the frame's sample and returns the lane's four values for
     cycles 0 to 3 of that frame, with no pipeline latency.  A set_coefs()
     between two frames applies from the next frame, and enabled = False
-    holds the filters and modulators cleared and the lane at 0 for whole
-    frames.  status_clear = True likewise holds the overload flags clear in
+    holds the filters and modulators cleared and the lane at the idle
+    pattern for whole frames.  status_clear = True likewise holds the overload flags clear in
     the frames taken with it and the clip flags in those frames' windows
     (see ClipFlags).
     """
@@ -324,7 +327,7 @@
             self.last_clamps = ((clamps(i_rounded), False, False, False),
                                 (clamps(q_rounded), False, False, False))
             self.clip.take(self.last_clamps, self.status_clear)
-            return [0, 0, 0, 0]
+            return [IDLE_LANE] * 4
 
         i_rail, i_clamps = self.interpolate_clamps(self.rails[0], sat18(i_rounded))
         q_rail, q_clamps = self.interpolate_clamps(self.rails[1], sat18(q_rounded))
