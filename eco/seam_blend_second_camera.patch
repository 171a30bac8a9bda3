--- a/rtl/seam_blend.sv
+++ b/rtl/seam_blend.sv
@@ -62,10 +62,12 @@
 
   always_ff @(posedge clk) begin
     in_tag <= tag;
-    for (int e = 0; e < 2; e++) begin
-      for (int i = 0; i < P; i++) begin
-        in_pixels[e][i] <= {pix_y[e][i], pix_u[e][i], pix_v[e][i]};
-      end
+    // The second camera's pixels are taken only where the group blends. Elsewhere its engine
+    // may read window words that no fill has written, and its weight of 0 would still carry
+    // them into the sum in four-state simulation.
+    for (int i = 0; i < P; i++) begin
+      in_pixels[0][i] <= {pix_y[0][i], pix_u[0][i], pix_v[0][i]};
+      in_pixels[1][i] <= tag.blend ? {pix_y[1][i], pix_u[1][i], pix_v[1][i]} : 24'd0;
     end
     for (int i = 0; i < P; i++) begin
       in_background[i] <= tag.background || pix_tap_error[0][i] || (tag.blend && pix_tap_error[1][i]);
