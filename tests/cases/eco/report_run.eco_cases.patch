--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -205,7 +205,7 @@
     .rst_n          (rst_n),
     .mask_sel       (mask_sel),
     .mf_lock        (mf_lock),
-    .mf_mark        (wr_mark),
+    .mf_mark        (wr_mark & {2{read_run}}),
     .rx_c           (rx_c),
     .mf_next        (mf_next),
     .read_run       (read_run),
