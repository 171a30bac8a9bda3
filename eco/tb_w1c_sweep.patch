--- a/tb/svc_tb_tests.svh
+++ b/tb/svc_tb_tests.svh
@@ -492,7 +492,9 @@
     wait_irq(frame_limit(model), seen);
     check_frame_end("START with ABORT", IRQ_DONE);
 
-    // W1C of DONE in the cycles around its setting: the set must win when both meet
+    // W1C of DONE in the cycles around its setting: the set must win when both meet. The
+    // sweep counts from the last row's data, ahead of its write response, because an APB
+    // write started after the response lands only after DONE is set.
     apb_write(R_IRQ_ENABLE, IRQ_DONE);
     kept = 0;
     cleared = 0;
@@ -500,7 +502,10 @@
       expect_frame(tiny);
       irq_seen = 0;
       start_frame();
-      wait_written(20000, "W1C sweep frame");
+      for (int k = 0; k < 20000 && !write_check.complete(); k++)
+        @(posedge clk);
+      if (!write_check.complete())
+        fail("W1C sweep frame: the last row was not written");
       @(posedge pclk);
       wait_pclk(offset / 2);
       if (offset % 2)
