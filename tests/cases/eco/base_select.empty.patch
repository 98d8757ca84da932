--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -57,8 +57,8 @@
       active_sel     <= 1'b0;
       select_changed <= 1'b0;
     end else begin
-      active_sel     <= active_sel ^ take;
-      select_changed <= take;
+      active_sel     <= mask_sel;
+      select_changed <= (mask_sel != active_sel);
     end
   end
 
