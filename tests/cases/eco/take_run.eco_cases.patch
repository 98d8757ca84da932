--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -206,7 +206,7 @@
     .mf_lock        (mf_lock),
     .mf_mark        (wr_mark),
     .rx_c           (rx_c),
-    .mf_next        (mf_next),
+    .mf_next        (mf_next && read_run),
     .active_sel     (active_sel),
     .select_changed (select_changed)
   );
