--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -27,7 +27,7 @@
   logic take;
 
   assign armed = (mask_sel != active_sel);
-  assign take  = armed && pending && mf_next;
+  assign take  = pending && mf_next;
 
   // Report of a multiframe start and its C bit. The C bit is compared
   // with the select in the same cycle as armed, so that a write landing
@@ -47,7 +47,7 @@
     if (!rst_n) begin
       pending <= 1'b0;
     end else begin
-      pending <= armed && mf_lock && !take && (pending || (report && (report_c == mask_sel)));
+      pending <= mf_lock && !take && (pending || (report && (report_c != active_sel)));
     end
   end
 
