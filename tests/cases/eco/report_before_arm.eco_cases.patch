--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -37,7 +37,7 @@
       report   <= 1'b0;
       report_c <= 1'b0;
     end else begin
-      report   <= |mf_mark;
+      report   <= (|mf_mark) && (rx_c == mask_sel);
       report_c <= rx_c;
     end
   end
@@ -47,7 +47,7 @@
     if (!rst_n) begin
       pending <= 1'b0;
     end else begin
-      pending <= armed && mf_lock && !take && (pending || (report && (report_c == mask_sel)));
+      pending <= armed && mf_lock && !take && (pending || report);
     end
   end
 
