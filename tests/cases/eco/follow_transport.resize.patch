--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -33,7 +33,7 @@
   logic take;
 
   assign armed = (mask_sel != active_sel);
-  assign take  = armed && pending && (read_run ? mf_next : (!run_next && recentre));
+  assign take  = pending && (read_run ? mf_next : (!run_next && recentre));
 
   // Report of a multiframe start and its C bit. The C bit is compared
   // with the select in the same cycle as armed, so that a write landing
@@ -53,7 +53,7 @@
     if (!rst_n) begin
       pending <= 1'b0;
     end else begin
-      pending <= armed && mf_lock && !take && (pending || (report && (report_c == mask_sel)));
+      pending <= mf_lock && !take && (pending || (report && (report_c != active_sel)));
     end
   end
 
