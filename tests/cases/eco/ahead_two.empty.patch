--- a/rtl/fxr_position.sv
+++ b/rtl/fxr_position.sv
@@ -173,7 +173,7 @@
   logic ahead_two;
 
   assign ahead_one = !at_overhead && in_last_round && (emit_two ? (slot == 5'd17) : slot_before_last);
-  assign ahead_two = !at_overhead && in_last_round && (emit_two ? (slot == 5'd16) : (slot == 5'd17));
+  assign ahead_two = !at_overhead && in_last_round && (emit_two ? (slot != 5'd16) : (slot == 5'd17));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
