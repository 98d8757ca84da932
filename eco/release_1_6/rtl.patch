--- a/rtl/fxr_mask_select.sv
+++ b/rtl/fxr_mask_select.sv
@@ -8,19 +8,66 @@
 
   input  logic mask_sel,
 
+  input  logic mf_lock,
+  input  logic [1:0] mf_mark,
+  input  logic rx_c,
+  input  logic mf_next,
+  input  logic read_run,
+  input  logic run_next,
+  input  logic recentre,
+
   output logic active_sel,
-  output logic select_changed
+  output logic select_changed,
+  output logic switch_due
 );
 
-  // Base revision: follow the control register
+  // ECO revision: a write arms the switch, which is taken at the first
+  // multiframe boundary on the read side after the locator has found a
+  // multiframe start whose C bit names the armed copy. In IDLE it is
+  // taken once the read side is held (recentre), so that no start can
+  // meet it and the restart centres on the new mask's ratio.
+  logic armed;
+  logic report;
+  logic report_c;
+  logic pending;
+  logic take;
+
+  assign armed = (mask_sel != active_sel);
+  assign take  = armed && pending && (read_run ? mf_next : (!run_next && recentre));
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
 
+  assign switch_due = armed && pending;
+
 endmodule
--- a/rtl/fxr_recon.sv
+++ b/rtl/fxr_recon.sv
@@ -197,13 +197,23 @@
   logic emit_two;
   logic emit_two_next;
   logic rate_hold;
+  logic mf_next;
+  logic switch_due;
 
   fxr_mask_select u_mask_select (
     .clk            (clk),
     .rst_n          (rst_n),
     .mask_sel       (mask_sel),
+    .mf_lock        (mf_lock),
+    .mf_mark        (wr_mark),
+    .rx_c           (rx_c),
+    .mf_next        (mf_next),
+    .read_run       (read_run),
+    .run_next       (run_next),
+    .recentre       (recentre),
     .active_sel     (active_sel),
-    .select_changed (select_changed)
+    .select_changed (select_changed),
+    .switch_due     (switch_due)
   );
 
   fxr_phase u_phase (
@@ -236,7 +246,6 @@
   logic [1:0]             lane_overhead;
   logic [1:0]             lane_mf_start;
   logic [EB_PTR_BITS-1:0] lane_ptr;
-  logic                   mf_next;
 
   fxr_position u_position (
     .clk           (clk),
@@ -306,6 +315,7 @@
     .mask_sel        (mask_sel),
     .inject_parity   (inject_parity),
     .recentre        (recentre),
+    .restart_hold    (!run_next && (switch_due || select_changed || rate_hold)),
     .spacing         (spacing),
     .mask_a          (mask_a),
     .mask_b          (mask_b),
--- a/rtl/fxr_regs.sv
+++ b/rtl/fxr_regs.sv
@@ -19,6 +19,7 @@
   output logic                    mask_sel,
   output logic                    inject_parity,
   output logic                    recentre,
+  input  logic                    restart_hold,
   output logic [SPACING_BITS-1:0] spacing,
   output logic [SLOTS-1:0]        mask_a,
   output logic [SLOTS-1:0]        mask_b,
@@ -91,6 +92,9 @@
   // Control registers
   // ----------------------------------------------------------------------
 
+  // ECO revision: the read side is also held in IDLE, as by RECENTRE,
+  // while a mask switch is due or being taken there and until a rate
+  // word has followed the restart of the divider.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mask_sel        <= 1'b0;
@@ -102,7 +106,7 @@
     end else begin
       mask_sel        <= write_ctrl ? wdata_q[0] : mask_sel;
       inject_parity   <= write_ctrl && wdata_q[1];
-      recentre        <= write_ctrl && wdata_q[2];
+      recentre        <= (write_ctrl && wdata_q[2]) || restart_hold;
       spacing_written <= write_spacing;
       mask_a_written  <= write_mask_a;
       mask_b_written  <= write_mask_b;
