--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -315,7 +315,7 @@
     .mask_sel        (mask_sel),
     .inject_parity   (inject_parity),
     .recentre        (recentre),
-    .restart_hold    (!run_next && (switch_due || select_changed || rate_hold)),
+    .restart_hold    (!run_next && (switch_due || select_changed)),
     .spacing         (spacing),
     .mask_a          (mask_a),
     .mask_b          (mask_b),
