--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -203,7 +203,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .mask_sel       (mask_sel),
-    .mf_lock        (mf_lock),
+    .mf_lock        (mf_lock && read_run),
     .mf_mark        (wr_mark),
     .rx_c           (rx_c),
     .mf_next        (mf_next),
