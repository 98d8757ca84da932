--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -204,7 +204,7 @@
     .rst_n          (rst_n),
     .mask_sel       (mask_sel),
     .mf_lock        (mf_lock),
-    .mf_mark        (wr_mark),
+    .mf_mark        (wr_mark & {2{read_run}}),
     .rx_c           (rx_c),
     .mf_next        (mf_next),
     .active_sel     (active_sel),
