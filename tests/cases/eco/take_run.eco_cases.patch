--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -33,7 +33,7 @@
   logic take;
 
   assign armed = (mask_sel != active_sel);
-  assign take  = armed && pending && (read_run ? mf_next : (!run_next && recentre));
+  assign take  = armed && pending && read_run && mf_next;
 
   // Report of a multiframe start and its C bit. The C bit is compared
   // with the select in the same cycle as armed, so that a write landing
