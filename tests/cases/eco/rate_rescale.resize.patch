--- a/rtl/fxr_phase.sv
+++ b/rtl/fxr_phase.sv
@@ -100,7 +100,7 @@
       rate_tag     <= 3'b000;
       rate_hold    <= 1'b0;
     end else begin
-      rate_pending <= rate_strobe || (rate_pending && !rate_issue && !restart);
+      rate_pending <= rate_strobe || restart || (rate_pending && !rate_issue);
       rate_tag     <= restart ? 3'b000 : {rate_tag[1:0], rate_issue};
       if (restart) begin
         rate_hold <= 1'b1;
