--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -8,18 +8,57 @@
 
   input  logic mask_sel,
 
+  input  logic mf_lock,
+  input  logic [1:0] mf_mark,
+  input  logic rx_c,
+  input  logic mf_next,
+
   output logic active_sel,
   output logic select_changed
 );
 
-  // Base revision: follow the control register
+  // ECO revision: a write arms the switch, which is taken at the first
+  // multiframe boundary on the read side after the locator has found a
+  // multiframe start whose C bit names the armed copy.
+  logic armed;
+  logic report;
+  logic report_c;
+  logic pending;
+  logic take;
+
+  assign armed = (mask_sel != active_sel);
+  assign take  = armed && pending && mf_next;
+
+  // Report of a multiframe start and its C bit. The C bit is compared
+  // with the select in the same cycle as armed, so that a write landing
+  // next to an old-calendar report cannot arm on it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      report   <= 1'b0;
+      report_c <= 1'b0;
+    end else begin
+      report   <= |mf_mark;
+      report_c <= rx_c;
+    end
+  end
+
+  // Switch pending at the next boundary
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+    end else begin
+      pending <= armed && mf_lock && !take && (pending || (report && (report_c == mask_sel)));
+    end
+  end
+
+  // Active select
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active_sel     <= 1'b0;
       select_changed <= 1'b0;
     end else begin
-      active_sel     <= mask_sel;
-      select_changed <= (mask_sel != active_sel);
+      active_sel     <= active_sel ^ take;
+      select_changed <= take;
     end
   end
 
--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -197,11 +197,16 @@
   logic emit_two;
   logic emit_two_next;
   logic rate_hold;
+  logic mf_next;
 
   fxr_mask_select u_mask_select (
     .clk            (clk),
     .rst_n          (rst_n),
     .mask_sel       (mask_sel),
+    .mf_lock        (mf_lock),
+    .mf_mark        (wr_mark),
+    .rx_c           (rx_c),
+    .mf_next        (mf_next),
     .active_sel     (active_sel),
     .select_changed (select_changed)
   );
@@ -236,7 +241,6 @@
   logic [1:0]             lane_overhead;
   logic [1:0]             lane_mf_start;
   logic [EB_PTR_BITS-1:0] lane_ptr;
-  logic                   mf_next;
 
   fxr_position u_position (
     .clk           (clk),
