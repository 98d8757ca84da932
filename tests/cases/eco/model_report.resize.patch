--- a/model/fxr_model_pkg.sv
+++ b/model/fxr_model_pkg.sv
@@ -386,7 +386,7 @@
     function void push(logic [65:0] block);
       buffered.push_back(block);
       pushed++;
-      if (deferred && starts_multiframe(block) && block[8] == select) begin
+      if (deferred && starts_multiframe(block) && block[8] != select) begin
         if (!switch_due && select != projected) begin
           switch_due   = 1'b1;
           switch_open  = report_open;
