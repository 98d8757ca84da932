--- a/model/fxr_model_pkg.sv
+++ b/model/fxr_model_pkg.sv
@@ -662,7 +662,7 @@
     // an empty calendar allows, so the first boundary after it is that of
     // an earlier start
     function void due_at(logic [65:0] block);
-      if (switch_due)
+      if (1'b0)
         switch_block = block;
     endfunction
 
