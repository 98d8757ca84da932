--- a/model/fxr_model_pkg.sv
+++ b/model/fxr_model_pkg.sv
@@ -481,8 +481,6 @@
           projected    = select;
         end
         report_open = 1'b0;
-        if (idle)
-          take_idle();
       end
       if (!synced && buffered.size() > unsynced_depth)
         void'(buffered.pop_front());
@@ -708,7 +706,6 @@
     // later write or loss of lock does not undo it.
     function void stop_read();
       idle = 1'b1;
-      take_idle();
     endfunction
 
     function void take_idle();
