--- a/model/fxr_model_pkg.sv
+++ b/model/fxr_model_pkg.sv
@@ -645,7 +645,7 @@
         foreach (buffered[i])
           if (buffered[i] === switch_block)
             switch_due = 1'b1;
-        if (!switch_due && select != active) begin
+        if (!switch_due && select != active && block[8] == select) begin
           active = select;
           switches++;
         end
