--- a/model/fxr_model_pkg.sv
+++ b/model/fxr_model_pkg.sv
@@ -426,6 +426,21 @@
     longint      switch_matched;
     int          parity_allowance;
     int          parity_seen;
+    logic [65:0] parity_block;
+
+    // ECO revision: CTRL.MASK_SEL arms a switch that the first multiframe
+    // start sent with a C bit naming it makes due at its own boundary
+    bit          deferred;
+    bit          select;
+    bit          projected;
+    bit          report_open;
+    bit          switch_due;
+    bit          switch_open;
+    logic [65:0] switch_block;
+    bit          open_pending;
+    bit          open_taken;
+    int          switches;
+    bit          idle;
 
     function new(int stream_id, int spacing, logic [19:0] mask_a, logic [19:0] mask_b);
       this.stream_id   = stream_id;
@@ -443,11 +458,32 @@
       switch_pending   = 1'b0;
       parity_allowance = 0;
       parity_seen      = 0;
+      deferred         = 1'b1;
+      select           = 1'b0;
+      projected        = 1'b0;
+      report_open      = 1'b0;
+      switch_due       = 1'b0;
+      switch_open      = 1'b0;
+      open_pending     = 1'b0;
+      open_taken       = 1'b0;
+      switches         = 0;
+      idle             = 1'b0;
     endfunction
 
     function void push(logic [65:0] block);
       buffered.push_back(block);
       pushed++;
+      if (deferred && starts_multiframe(block) && block[8] == select) begin
+        if (!switch_due && select != projected) begin
+          switch_due   = 1'b1;
+          switch_open  = report_open;
+          switch_block = block;
+          projected    = select;
+        end
+        report_open = 1'b0;
+        if (idle)
+          take_idle();
+      end
       if (!synced && buffered.size() > unsynced_depth)
         void'(buffered.pop_front());
     endfunction
@@ -478,7 +514,9 @@
             void'(buffered.pop_front());
           synced          = 1'b1;
           ended           = 1'b0;
+          idle            = 1'b0;
           period_position = 0;
+          resume_select(block);
           return "";
         end
       end
@@ -524,10 +562,26 @@
       if (!synced)
         return "output compared before a multiframe start";
 
+      // Reported switch: taken at the boundary ahead of its block's
+      // overhead position, or left open to the output
+      if (switch_due && period_position == 0 && buffered.size() > 0 &&
+          buffered[0] === switch_block) begin
+        switch_due = 1'b0;
+        if (switch_open) begin
+          switch_pending = 1'b1;
+          switch_to      = !active;
+          open_pending   = 1'b1;
+        end else begin
+          active = !active;
+          switches++;
+        end
+      end
+
       predict(active, expected, takes, start);
 
       // Mask select change: taken at the first position where the masks
-      // differ and the output follows the new one
+      // differ and the output follows the new one. An open switch is
+      // decided there either way.
       if (switch_pending) begin
         predict(switch_to, alternative, alternative_takes, alternative_start);
         if (takes != alternative_takes && actual === alternative) begin
@@ -537,6 +591,16 @@
           expected       = alternative;
           takes          = alternative_takes;
           start          = alternative_start;
+          if (open_pending) begin
+            open_pending = 1'b0;
+            open_taken   = 1'b1;
+            switches++;
+          end
+        end else if (takes != alternative_takes && open_pending) begin
+          switch_pending = 1'b0;
+          open_pending   = 1'b0;
+          open_taken     = 1'b0;
+          projected      = active;
         end
       end
 
@@ -547,6 +611,7 @@
         if (takes && actual === ERROR_BLOCK && parity_allowance > 0) begin
           parity_allowance--;
           parity_seen++;
+          parity_block = expected;
         end else begin
           message = $sformatf("position %0d after %0d matched: %s, expected %s",
                               period_position, matched, describe(actual), describe(expected));
@@ -576,9 +641,166 @@
       switch_to      = select;
     endfunction
 
+    // A write of CTRL.MASK_SEL. An open write may land before or after
+    // the next report, or before or after the boundary of a due switch
+    // that it disarms.
+    function void write_select(bit value, bit open = 1'b0);
+      select = value;
+      if (switch_due && value == active) begin
+        if (open) begin
+          switch_open = 1'b1;
+        end else begin
+          switch_due = 1'b0;
+          projected  = active;
+        end
+      end else if (!switch_due) begin
+        projected   = active;
+        report_open = open && value != active;
+      end
+    endfunction
+
+    // Output seen again from a multiframe start, after a restart of the
+    // read side or a realignment. A reported switch whose block has gone
+    // was taken at its own boundary or in IDLE ahead of the restart,
+    // whatever the C bit of the restart block. Otherwise an armed switch
+    // that this block reports has been taken by now.
+    function void resume_select(logic [65:0] block);
+      if (!deferred)
+        return;
+      if (switch_due) begin
+        switch_due = 1'b0;
+        foreach (buffered[i])
+          if (buffered[i] === switch_block)
+            switch_due = 1'b1;
+        if (!switch_due && select != active) begin
+          active = select;
+          switches++;
+        end
+      end
+      if (!switch_due && select != active && block[8] == select) begin
+        active = select;
+        switches++;
+      end
+      if (!switch_due)
+        projected = active;
+    endfunction
+
+    // The buffer held more than one multiframe at the report, which only
+    // an empty calendar allows, so the first boundary after it is that of
+    // an earlier start
+    function void due_at(logic [65:0] block);
+      if (switch_due)
+        switch_block = block;
+    endfunction
+
+    // Loss of multiframe lock clears a reported switch and keeps the arm.
+    // The read side is in IDLE from there until the output is seen again.
+    function void lose_multiframe_lock();
+      if (switch_due) begin
+        switch_due = 1'b0;
+        projected  = active;
+      end
+      idle = 1'b1;
+    endfunction
+
+    // Return of the read side to IDLE that the testbench caused. The
+    // read side takes a reported switch at once while it is in IDLE, so a
+    // later write or loss of lock does not undo it.
+    function void stop_read();
+      idle = 1'b1;
+      take_idle();
+    endfunction
+
+    function void take_idle();
+      if (switch_due) begin
+        switch_due = 1'b0;
+        active     = !active;
+        switches++;
+      end
+    endfunction
+
+    // Model state after a core reset
+    function void reset_select();
+      active         = 1'b0;
+      select         = 1'b0;
+      projected      = 1'b0;
+      report_open    = 1'b0;
+      switch_due     = 1'b0;
+      switch_pending = 1'b0;
+      open_pending   = 1'b0;
+    endfunction
+
   endclass
 
   // ====================================================================
+  // Deferred switch self-test
+  // ====================================================================
+
+  // Calendar B from overhead block 512 on, the multiframe start after the
+  // first one
+  function automatic void resize_stream(fxr_stream stream);
+    if (stream.overheads == 2 * OH_PER_MULTIFRAME && stream.next_calendar == 1'b0)
+      stream.switch_calendar(1'b1);
+  endfunction
+
+  // The armed switch must follow a resize at its multiframe start, an
+  // open one must follow the output, and a resize that nothing armed must
+  // leave the active mask alone.
+  function automatic int eco_self_test();
+    logic [19:0]       masks_a [3] = '{20'h00000, 20'h00000, 20'h00001};
+    logic [19:0]       masks_b [3] = '{20'hAAAAA, 20'hAAAAA, 20'h00002};
+    int                failures;
+    fxr_stream         source;
+    fxr_stream         reference;
+    fxr_reconstruction recon;
+    logic [65:0]       block;
+    string             message;
+
+    failures = 0;
+    foreach (masks_a[c]) begin
+      source    = new(0, 1, masks_a[c], masks_b[c], 250);
+      reference = new(0, 1, masks_a[c], masks_b[c], 250);
+      recon     = new(0, 1, masks_a[c], masks_b[c]);
+      if (c < 2)
+        recon.write_select(1'b1, c == 1);
+
+      repeat (21 * 20)
+        recon.push(source.next_crunched());
+      do
+        block = reference.next_reconstructed();
+      while (!starts_multiframe(block));
+      message = recon.sync(block);
+      if (message == "")
+        message = recon.check(block, 1'b1);
+
+      // Through the switch and 40 overhead periods past it
+      while (message == "" && reference.overheads < 2 * OH_PER_MULTIFRAME + 40) begin
+        while (recon.buffered.size() < 200) begin
+          resize_stream(source);
+          recon.push(source.next_crunched());
+        end
+        resize_stream(reference);
+        block = reference.next_reconstructed();
+        if (c < 2)
+          message = recon.check(block, starts_multiframe(block));
+      end
+      if (c == 2) begin
+        if (recon.switches != 0 || recon.active != 1'b0)
+          message = "switched with nothing armed";
+      end else if (message == "" && (recon.switches != 1 || recon.active != 1'b1)) begin
+        message = $sformatf("%0d switches", recon.switches);
+      end else if (message == "" && c == 1 && !recon.open_taken) begin
+        message = "open switch not taken";
+      end
+      if (message != "") begin
+        $display("model: deferred switch, case %0d: %s", c, message);
+        failures++;
+      end
+    end
+    return failures;
+  endfunction
+
+  // ====================================================================
   // Model self-test
   // ====================================================================
 
@@ -675,7 +897,7 @@
         end
       end
     end
-    return failures;
+    return failures + eco_self_test();
   endfunction
 
 endpackage
