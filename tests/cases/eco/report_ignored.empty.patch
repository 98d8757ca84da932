--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -47,7 +47,7 @@
     if (!rst_n) begin
       pending <= 1'b0;
     end else begin
-      pending <= armed && mf_lock && !take && (pending || (report && (report_c == mask_sel)));
+      pending <= armed && mf_lock && !take;
     end
   end
 
