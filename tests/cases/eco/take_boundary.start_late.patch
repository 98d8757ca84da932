--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -33,7 +33,7 @@
   logic take;
 
   assign armed = (mask_sel != active_sel);
-  assign take  = armed && pending && (read_run ? mf_next : (!run_next && recentre));
+  assign take  = armed && pending && mf_next;
 
   // Report of a multiframe start and its C bit. The C bit is compared
   // with the select in the same cycle as armed, so that a write landing
--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -315,7 +315,7 @@
     .mask_sel        (mask_sel),
     .inject_parity   (inject_parity),
     .recentre        (recentre),
-    .restart_hold    (!run_next && (switch_due || select_changed || rate_hold)),
+    .restart_hold    (1'b0),
     .spacing         (spacing),
     .mask_a          (mask_a),
     .mask_b          (mask_b),
