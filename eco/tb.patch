--- a/tb/fxr_tb.sv
+++ b/tb/fxr_tb.sv
@@ -1713,6 +1713,8 @@
     end
   endtask
 
+`include "fxr_tb_eco.svh"
+
   // ====================================================================
   // Run control
   // ====================================================================
@@ -1788,8 +1790,10 @@
       "reset_both": test_reset(1'b1, 1'b1, "reset_both");
       "buffer":     test_buffer();
       "lock":       test_lock();
-      "masks":      test_masks();
+      "masks":      test_masks_deferred();
       "spacing":    test_spacing();
+      "resize":     test_resize();
+      "eco_cases":  test_eco_cases();
       default:      fail($sformatf("unknown run %s", test));
     endcase
     finish_bench();
--- a/tb/fxr_tb_pkg.sv
+++ b/tb/fxr_tb_pkg.sv
@@ -43,6 +43,7 @@
     logic [23:0]       rate_value;
     longint            sent;
     longint            overheads_sent;
+    longint            spoil_count;
 
     function new(int stream_id, logic [31:0] seed);
       this.stream_id = stream_id;
@@ -58,6 +59,7 @@
       rate_value     = RATE_NOMINAL;
       sent           = 0;
       overheads_sent = 0;
+      spoil_count    = -1;
     endfunction
 
     // A stream on calendar B names it in every overhead block from the first
@@ -69,6 +71,8 @@
       expected   = new(stream_id, spacing, mask_a, mask_b);
       stream.switch_calendar(calendar);
       expected.active = calendar;
+      expected.select    = calendar;
+      expected.projected = calendar;
       pacer.set_rate(spacing, available_slots(mask), ppm);
       rate_value = rate_word(spacing, available_slots(mask));
       sent           = 0;
@@ -93,6 +97,8 @@
       for (int i = 0; i < 2; i++) begin
         if (i < delivered) begin
           lane[i] = stream.next_crunched();
+          if (is_overhead(lane[i]) && overhead_count(lane[i]) == spoil_count)
+            lane[i][35:32] = 4'h6;
           expected.push(lane[i]);
           sent++;
           if (is_overhead(lane[i]))
--- a/tb/fxr_tb_eco.svh
+++ b/tb/fxr_tb_eco.svh
@@ -0,0 +1,959 @@
+// ----------------------------------------------------------------------
+// fxr_tb_eco.svh    ECO revision runs of the top-level testbench
+// ----------------------------------------------------------------------
+
+  // ====================================================================
+  // Demapper side log
+  // ====================================================================
+
+  // Rate word of the new calendar, sent this long after the first block
+  // of the new calendar so that it lands after the switch at the output
+  localparam int RATE_FOLLOW = 220;
+
+  typedef struct {
+    longint      cycle;
+    logic [65:0] block;
+  } presented_t;
+
+  // Cycle numbers of the demapper ports. A block logged with cycle p was
+  // on dmp_block in cycle p, and reg_req in cycle p counts from there.
+  longint     dmp_cycle;
+  bit         logging   [4];
+  presented_t presented [4][$];
+
+  initial begin
+    dmp_cycle = 0;
+    foreach (logging[p])
+      logging[p] = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    dmp_cycle++;
+    for (int p = 0; p < 4; p++) begin
+      if (logging[p] && rst_n) begin
+        for (int lane = 0; lane < int'(dmp_count[p * 2 +: 2] == 2'd3 ? 2'd2 : dmp_count[p * 2 +: 2]); lane++)
+          presented[p].push_back('{dmp_cycle, dmp_block[p * 132 + lane * 66 +: 66]});
+      end
+    end
+  end
+
+  // Model time follows the bench's register writes
+  task automatic select_model(input int p, input bit value, input bit open = 1'b0);
+    feeds[p].expected.write_select(value, open);
+  endtask
+
+  // ====================================================================
+  // Transport resize
+  // ====================================================================
+
+  // The chosen streams change calendar at their next multiframe start.
+  // The pacer follows at once and the rate word RATE_FOLLOW cycles later,
+  // unless told otherwise. The cycle in which the first block of the new
+  // calendar was sent is kept for each.
+  longint switched [4];
+
+  task automatic transport_switch(input bit [3:0] chosen, input bit select,
+                                  input int follow_delay = RATE_FOLLOW);
+    bit [3:0] waiting;
+    bit [3:0] sending;
+    int       slots    [4];
+    longint   follow   [4];
+    waiting = chosen;
+    follow  = '{default: 0};
+    sending = chosen;
+    while (sending != '0 || waiting != '0) begin
+      @(posedge clk);
+      #0.2;
+      for (int p = 0; p < 4; p++) begin
+        if (waiting[p] && feeds[p].stream.overheads % OH_PER_MULTIFRAME == 0) begin
+          feeds[p].stream.switch_calendar(select);
+          waiting[p] = 1'b0;
+        end else if (!waiting[p] && sending[p] && feeds[p].stream.calendar == select &&
+                     follow[p] == 0) begin
+          switched[p] = dmp_cycle + 1;
+          follow[p]   = dmp_cycle + follow_delay;
+          slots[p]    = available_slots(feeds[p].stream.mask[select]);
+          feeds[p].pacer.set_rate(spacing, slots[p], ppm[p]);
+        end else if (sending[p] && follow[p] != 0 && dmp_cycle >= follow[p]) begin
+          feeds[p].rate_value = rate_word(spacing, slots[p]);
+          feeds[p].rate_now   = feeds[p].rate_enable;
+          sending[p] = 1'b0;
+        end
+      end
+    end
+  endtask
+
+  // Waits until the output of an instance has passed the multiframe start
+  // at which its stream changed calendar, and some blocks after it
+  task automatic wait_switch_out(input int p, input int switches, input string what);
+    int waited;
+    waited = 0;
+    while (feeds[p].expected.switches < switches && waited < 4 * int'(multiframe_blocks(spacing))) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (feeds[p].expected.switches < switches)
+      fail($sformatf("%s: instance %0d made %0d switches, expected %0d", what, p,
+                     feeds[p].expected.switches, switches));
+  endtask
+
+  task automatic check_select(input int p, input bit written, input bit active, input string what);
+    logic [31:0] value;
+    reg_read(p + 1, CTRL, value);
+    if (value[0] !== written)
+      fail($sformatf("%s: partition %0d CTRL %h, MASK_SEL expected %b", what, p, value, written));
+    reg_read(p + 1, STATUS, value);
+    if (value[ACTIVE_SEL] !== active)
+      fail($sformatf("%s: partition %0d STATUS %h, ACTIVE_SEL expected %b", what, p, value, active));
+  endtask
+
+  // ====================================================================
+  // Hitless resize
+  // ====================================================================
+
+  // Every instance resizes at a multiframe start and back again: the C
+  // bit, the crunched slots, the pacing and then the rate word change
+  // together, and software armed the switch a multiframe before.
+  task automatic test_resize();
+    logic [31:0] first_realign;
+    logic [31:0] value;
+    int          falls;
+    int          waited;
+    longint      least;
+    int          latency;
+    logic [23:0] window_word;
+
+    spacing = 1;
+    mask_a  = '{20'h00000, 20'hAAAAA, 20'hFFF7F, 20'h00810};
+    mask_b  = '{20'hAAAAA, 20'h00000, 20'h0F0F0, 20'hFFFFE};
+    skew    = '{0, 25, 55, 90};
+    ppm     = '{0, 40, -40, 0};
+    bring_up(1'b0, 1'b0);
+    wait_aligned(45000, "resize");
+    wait_blocks(2000, "resize");
+    reg_read(0, TOP_REALIGN, first_realign);
+    falls = u_scoreboard.falls;
+
+    // Rate of the old calendar of instance 1, about 280 ppm high so that
+    // RATE tells it from the word before
+    window_word = rate_word(spacing, available_slots(mask_a[1])) + 24'd1024;
+
+    for (int round = 0; round < 2; round++) begin
+      bit select;
+      select = round == 0;
+
+      // Armed: CTRL names the new copy and the output keeps the old one
+      for (int p = 0; p < 4; p++) begin
+        reg_write(p + 1, CTRL, select ? MASK_SEL : '0);
+        select_model(p, select);
+      end
+      for (int p = 0; p < 4; p++)
+        check_select(p, select, !select, "resize armed");
+
+      // The throughput window spans the second resize
+      if (round == 1) begin
+        u_scoreboard.arm_measure(20000);
+        while (!u_scoreboard.measuring)
+          @(posedge clk);
+      end
+
+      // In the first round instance 1 takes a rate word between the
+      // calendar change and the switch, and none after the switch until
+      // the bench sends it
+      if (round == 0) begin
+        feeds[1].rate_enable = 1'b0;
+        reg_read(2, FILL, value);
+        latency = int'(value[31:16]);
+      end
+      switched = '{default: 0};
+      fork
+        transport_switch(4'b1111, select);
+        if (round == 0)
+          window_rate(1, window_word);
+      join
+      for (int p = 0; p < 4; p++)
+        wait_switch_out(p, round + 1, "resize");
+
+      // The increment stays held from the switch, at the window word times
+      // the old ratio, which keeps the latency
+      if (round == 0) begin
+        reg_read(2, STATUS, value);
+        if (value[ACTIVE_SEL] !== 1'b1 || value[RATIO_READY] !== 1'b1 || value[RATE_HOLD] !== 1'b1)
+          fail($sformatf("resize rate word in the window: partition 1 STATUS %h after the switch",
+                         value));
+        reg_read(2, FILL, value);
+        $display("  rate word in the window: latency %0d before the resize, %0d after the switch",
+                 latency, value[31:16]);
+        if (int'(value[31:16]) > latency + 10 || int'(value[31:16]) < latency - 10)
+          fail($sformatf("resize rate word in the window: latency %0d after the switch, %0d before",
+                         value[31:16], latency));
+        feeds[1].rate_value = rate_word(spacing, available_slots(mask_b[1]));
+        feeds[1].rate_now   = 1'b1;
+        wait_clocks(60);
+        check_status_bit(1, RATE_HOLD, 1'b0, "resize rate word after the window");
+        feeds[1].rate_enable = 1'b1;
+        check_rate(1, "resize rate word after the window");
+      end else begin
+        wait_blocks(3000, "resize");
+      end
+      for (int p = 0; p < 4; p++) begin
+        check_select(p, select, select, "resize switched");
+        check_status_bit(p, TX_C, select, "resize switched");
+        check_locked(p, "resize switched");
+      end
+      wait_clocks(1000);
+      for (int p = 0; p < 4; p++) begin
+        check_fill(p, "resize switched");
+        check_status_bit(p, RATE_HOLD, 1'b0, "resize rate word");
+        reg_expect(p + 1, RATE, rate_word(spacing, available_slots(select ? mask_b[p] : mask_a[p])),
+                   "RATE after a resize");
+      end
+    end
+
+    waited = 0;
+    while (!u_scoreboard.measure_done && waited < 30000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!u_scoreboard.measure_done)
+      fail("resize: throughput window did not complete");
+    least = u_scoreboard.least_measured();
+    $display("  blocks matched in %0d cycles: %0d %0d %0d %0d", u_scoreboard.measure_window,
+             u_scoreboard.measured[0], u_scoreboard.measured[1], u_scoreboard.measured[2],
+             u_scoreboard.measured[3]);
+    $display("FIGURE blocks_per_3_cycles %0.3f", 3.0 * least / u_scoreboard.measure_window);
+
+    if (u_scoreboard.falls != falls)
+      fail("resize: alignment lost in a resize");
+    reg_expect(0, TOP_REALIGN, first_realign, "REALIGN after the resizes");
+    for (int p = 0; p < 4; p++) begin
+      for (int address = BREACH; address <= MISPLACE; address++)
+        reg_expect(p + 1, address, '0, "counter after the resizes");
+    end
+
+    // ------------------------------------------------------------------
+    // Resize with nothing armed
+    // ------------------------------------------------------------------
+
+    // The transport of instance 0 moves from 20 to 10 slots for one
+    // multiframe with nothing armed. The output keeps mask A, so the first
+    // overhead position after the change takes a data block. Lock holds,
+    // MISPLACE counts once and the read side restarts at the start at which
+    // the transport returns to calendar A, whose rate word comes with it.
+    begin
+      logic [31:0] misplaces;
+      logic [31:0] losses;
+
+      reg_read(1, MISPLACE, misplaces);
+      reg_read(1, LOCK_LOSS, losses);
+      falls = u_scoreboard.falls;
+      transport_switch(4'b0001, 1'b1);
+      waited = 0;
+      while (u_scoreboard.falls == falls && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (u_scoreboard.falls == falls)
+        fail("resize with nothing armed: alignment held");
+      feeds[0].expected.discard_until(feeds[0].expected.pushed);
+
+      check_select(0, 1'b0, 1'b0, "resize with nothing armed");
+      reg_read(1, STATUS, value);
+      if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1 || value[RX_C] !== 1'b1)
+        fail($sformatf("resize with nothing armed: partition 0 STATUS %h on calendar B", value));
+      reg_expect(1, MISPLACE, misplaces + 1, "MISPLACE on calendar B with nothing armed");
+
+      transport_switch(4'b0001, 1'b0, 1);
+      wait_aligned(50000, "resize with nothing armed");
+      wait_blocks(2000, "resize with nothing armed");
+      check_select(0, 1'b0, 1'b0, "resize with nothing armed, back on A");
+      check_status_bit(0, TX_C, 1'b0, "resize with nothing armed, back on A");
+      check_locked(0, "resize with nothing armed, back on A");
+      check_fill(0, "resize with nothing armed, back on A");
+      reg_expect(1, MISPLACE, misplaces + 1, "MISPLACE back on calendar A");
+      reg_expect(1, LOCK_LOSS, losses, "LOCK_LOSS after a resize with nothing armed");
+      if (feeds[0].expected.switches != 2)
+        fail("resize with nothing armed: instance 0 switched");
+    end
+  endtask
+
+  // A rate word 40 cycles after the first block of the new calendar, well
+  // ahead of the switch at the output about 150 cycles after it
+  task automatic window_rate(input int p, input logic [23:0] word);
+    logic [31:0] value;
+    while (switched[p] == 0)
+      @(posedge clk);
+    while (dmp_cycle < switched[p] + 40)
+      @(posedge clk);
+    feeds[p].rate_value = word;
+    feeds[p].rate_now   = 1'b1;
+    wait_clocks(4);
+    reg_read(p + 1, STATUS, value);
+    if (value[ACTIVE_SEL] !== !feeds[p].stream.calendar)
+      fail($sformatf("rate word in the window: partition %0d STATUS %h, switched before the word",
+                     p, value));
+    reg_expect(p + 1, RATE, 32'(word), "RATE after a word in the window");
+  endtask
+
+  // ====================================================================
+  // Directed cases of the deferred switch
+  // ====================================================================
+
+  // Cycles from a command issued just after a ring edge to reg_req at
+  // the partition, refined from each landing that the bench measures
+  int landing_delay;
+
+  // Steps of the demapper of one instance until it sends the next
+  // multiframe start, from a copy of its stream and pacer
+  function automatic int steps_to_multiframe(input int p, input int at_least);
+    fxr_stream   stream;
+    fxr_pacer    pacer;
+    logic [65:0] block;
+    int          seen;
+    stream = new feeds[p].stream;
+    pacer  = new feeds[p].pacer;
+    seen   = 0;
+    for (int step = 0; step < 4 * int'(multiframe_blocks(spacing)); step++) begin
+      int count;
+      count = pacer.next();
+      for (int lane = 0; lane < count; lane++) begin
+        block = stream.next_crunched();
+        if (starts_multiframe(block) && step >= at_least)
+          return step;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A write of CTRL that also marks a block for a parity error lands at a
+  // chosen offset from a multiframe start. The first block sent in a cycle
+  // at or after reg_req is marked, which bounds the landing cycle.
+  task automatic landed_write(input int p, input logic [31:0] value, input int offset,
+                              output longint start_cycle, output longint low, output longint high);
+    int          steps;
+    longint      target;
+    longint      issued;
+    int          delay;
+    logic [3:0]  tag;
+    int          status;
+    logic [31:0] ignored;
+    longint      marked;
+
+    // Next multiframe start, far enough ahead for the ring
+    do begin
+      @(posedge clk);
+      #0.2;
+      steps = steps_to_multiframe(p, 0);
+    end while (steps < 120);
+    start_cycle = dmp_cycle + 2 + steps;
+    target      = start_cycle + offset;
+
+    // Issue at the first ring edge that lands at or after the target, then
+    // hold the stream back by the excess so that the start meets it
+    forever begin
+      @(posedge ring_clk);
+      #1.0;
+      if (dmp_cycle + 1 + landing_delay >= target)
+        break;
+    end
+    issued = dmp_cycle + 1;
+    feeds[p].expected.parity_allowance = 1;
+    presented[p].delete();
+    logging[p] = 1'b1;
+    u_ring.issue(1'b1, p + 1, CTRL, value | INJECT_PARITY, tag);
+    delay = int'(issued + landing_delay - target);
+    if (delay > 0) begin
+      do begin
+        @(posedge clk);
+        #0.2;
+      end while (steps_to_multiframe(p, 0) != 0);
+      feeds[p].pacer.pause_left = delay;
+      start_cycle += delay;
+    end
+    u_ring.await_result(tag, 60, status, ignored);
+    if (status != int'(STATUS_OK))
+      fail($sformatf("landed write: partition %0d answered %0d", p, status));
+
+    // Marked block and the cycle before it that sent a block
+    while (feeds[p].expected.parity_seen == 0 && dmp_cycle < start_cycle + 2000)
+      @(posedge clk);
+    logging[p] = 1'b0;
+    marked = -1;
+    low    = -1;
+    foreach (presented[p][i]) begin
+      if (presented[p][i].block === feeds[p].expected.parity_block && marked < 0)
+        marked = presented[p][i].cycle;
+      else if (marked < 0)
+        low = presented[p][i].cycle + 1;
+    end
+    feeds[p].expected.parity_seen      = 0;
+    feeds[p].expected.parity_allowance = 0;
+    high = marked;
+    foreach (presented[p][i]) begin
+      if (starts_multiframe(presented[p][i].block)) begin
+        start_cycle = presented[p][i].cycle;
+        break;
+      end
+    end
+    if (marked < 0 || low < 0)
+      fail($sformatf("landed write: partition %0d, marked block not found", p));
+    else if (high - low <= 2)
+      landing_delay = int'((low + high) / 2 - issued);
+  endtask
+
+  // Outputs have passed the multiframe starts of a transport switch
+  task automatic settle_outputs();
+    wait_clocks(1500);
+    wait_blocks(2000, "eco cases");
+  endtask
+
+  task automatic test_eco_cases();
+    logic [31:0] value;
+    logic [31:0] first_realign;
+    logic [3:0]  tag;
+    int          status;
+    int          falls;
+    bit          either;
+    longint      mark;
+    longint      start_cycle;
+    longint      low;
+    longint      high;
+    int          offsets [12] = '{2, 1, 2, 4, 2, 1, 2, 4, 2, 1, 2, 4};
+    int          aims    [2]  = '{-12, 6};
+    string       outcome [2]  = '{"one multiframe late", "taken there"};
+    string       verdict [2]  = '{"cancelled", "taken"};
+    int          decided [2];
+    int          hits;
+
+    // Both copies keep 18 slots, so that an output that does not follow
+    // a resize still has the overhead at its positions and stays
+    // predictable. They first differ at slot 16, past the block that a
+    // write landing next to the multiframe start marks.
+    spacing = 1;
+    mask_a  = '{default: 20'hC0000};
+    mask_b  = '{default: 20'h30000};
+    skew    = '{0, 30, 60, 15};
+    ppm     = '{default: 0};
+    landing_delay = 30;
+    bring_up(1'b0, 1'b0);
+    wait_aligned(45000, "eco cases");
+    wait_blocks(2000, "eco cases");
+    reg_read(0, TOP_REALIGN, first_realign);
+    falls = u_scoreboard.falls;
+
+    // ------------------------------------------------------------------
+    // Arm, rewrite, disarm, no arm and a ring reset while armed
+    // ------------------------------------------------------------------
+
+    reg_write(4, CTRL, MASK_SEL);
+    select_model(3, 1'b1);
+    pulse_reset(1'b0, 1'b1, 30.0);
+    renumber();
+    u_ring.wait_cycles(16);
+    check_select(3, 1'b1, 1'b0, "ring reset while armed");
+
+    reg_write(1, CTRL, MASK_SEL);
+    select_model(0, 1'b1);
+    check_select(0, 1'b1, 1'b0, "armed");
+    reg_write(1, CTRL, MASK_SEL);
+    select_model(0, 1'b1);
+    reg_write(1, MASK_B, mask_b[0]);
+
+    feeds[1].rate_enable = 1'b0;
+    wait_clocks(20);
+    reg_write(2, CTRL, '0);
+    select_model(1, 1'b0);
+    check_status_bit(1, RATE_HOLD, 1'b0, "write of the active copy");
+    feeds[1].rate_enable = 1'b1;
+
+    reg_write(3, CTRL, MASK_SEL);
+    select_model(2, 1'b1);
+    reg_write(3, CTRL, '0);
+    select_model(2, 1'b0);
+
+    transport_switch(4'b1111, 1'b1);
+    wait_switch_out(0, 1, "second write of the armed copy");
+    wait_switch_out(3, 1, "ring reset while armed");
+    settle_outputs();
+    check_select(0, 1'b1, 1'b1, "second write of the armed copy");
+    check_select(1, 1'b0, 1'b0, "report with nothing armed");
+    check_select(2, 1'b0, 1'b0, "report after a disarm");
+    check_select(3, 1'b1, 1'b1, "ring reset while armed");
+    for (int p = 1; p <= 2; p++)
+      if (feeds[p].expected.switches != 0)
+        fail($sformatf("eco cases: instance %0d switched with nothing armed", p));
+
+    // A write after the report takes the next one
+    for (int p = 1; p <= 2; p++) begin
+      reg_write(p + 1, CTRL, MASK_SEL);
+      select_model(p, 1'b1);
+    end
+    wait_switch_out(1, 1, "write after a report");
+    wait_switch_out(2, 1, "write after a report");
+    check_select(1, 1'b1, 1'b1, "write after a report");
+
+    // ------------------------------------------------------------------
+    // Disarm between the report and the boundary
+    // ------------------------------------------------------------------
+
+    // The write lands within ten ring cycles of the report, well ahead of
+    // the boundary about 156 cycles after it
+    reg_write(1, CTRL, '0);
+    select_model(0, 1'b0);
+    switched = '{default: 0};
+    fork
+      transport_switch(4'b0001, 1'b0);
+      begin
+        while (switched[0] == 0)
+          @(posedge clk);
+        u_ring.issue(1'b1, 1, CTRL, MASK_SEL, tag);
+        select_model(0, 1'b1);
+        u_ring.await_result(tag, 60, status, value);
+        if (status != int'(STATUS_OK))
+          fail($sformatf("eco cases: disarm answered %0d", status));
+      end
+    join
+    settle_outputs();
+    check_select(0, 1'b1, 1'b1, "disarm after a report");
+    if (feeds[0].expected.switches != 1)
+      fail("eco cases: switch taken after a disarm");
+
+    // Back to calendar A
+    select_model(0, 1'b0);
+    reg_write(1, CTRL, '0);
+    wait_switch_out(0, 2, "disarm after a report");
+    settle_outputs();
+
+    // ------------------------------------------------------------------
+    // Writes landing next to a multiframe start
+    // ------------------------------------------------------------------
+
+    // Even attempts land next to a start of the old calendar and the
+    // transport switches one multiframe later. Odd ones land next to the
+    // start at which the transport switches. The landing is bounded by
+    // the block that the write marks for a parity error. A write two
+    // cycles after an old start lands in the cycle of that start's report.
+    decided = '{default: 0};
+    hits    = 0;
+    foreach (offsets[k]) begin
+      int p;
+      int earlier;
+      bit next;
+      p       = k % 4;
+      next    = !feeds[p].expected.active;
+      earlier = feeds[p].expected.switches;
+      if (k % 2 == 0) begin
+        select_model(p, next);
+        landed_write(p, next ? MASK_SEL : '0, offsets[k], start_cycle, low, high);
+        transport_switch(4'b0001 << p, next);
+        wait_switch_out(p, earlier + 1, "write next to an old start");
+        if (high - start_cycle >= 2 && low - start_cycle <= 2)
+          hits++;
+        $display("  attempt %0d: instance %0d landed %0d to %0d after an old start", k, p,
+                 low - start_cycle, high - start_cycle);
+      end else begin
+        select_model(p, next, 1'b1);
+        while (steps_to_multiframe(p, 0) < 130)
+          @(posedge clk);
+        fork
+          landed_write(p, next ? MASK_SEL : '0, offsets[k], start_cycle, low, high);
+          transport_switch(4'b0001 << p, next);
+        join
+        settle_outputs();
+        if (feeds[p].expected.switches == earlier)
+          wait_switch_out(p, earlier + 1, "write next to the switching start");
+        either = feeds[p].expected.open_taken;
+        $display("  attempt %0d: instance %0d landed %0d to %0d after the start, switch %0s", k, p,
+                 low - start_cycle, high - start_cycle, outcome[either]);
+        if (high - start_cycle <= 2 && !either)
+          fail($sformatf("eco cases: write landing by %0d missed the report", high - start_cycle));
+        else if (low - start_cycle > 2 && either)
+          fail($sformatf("eco cases: write landing from %0d took the report", low - start_cycle));
+        else if (high - start_cycle <= 2 || low - start_cycle > 2)
+          decided[either]++;
+      end
+    end
+    $display("  writes next to a report: %0d taken, %0d late, %0d next to an old start", decided[1],
+             decided[0], hits);
+    if (decided[0] == 0 || decided[1] == 0)
+      fail("eco cases: the landings did not reach both sides of the report");
+    if (hits == 0)
+      fail("eco cases: no write landed two cycles after an old start");
+
+    // ------------------------------------------------------------------
+    // Disarm near the boundary
+    // ------------------------------------------------------------------
+
+    // The boundary is not seen at the ports, so the outcome is left open
+    // and must agree with CTRL and STATUS. Two aims around the boundary,
+    // about 156 cycles after the multiframe start is sent.
+    foreach (aims[k]) begin
+      bit next;
+      int earlier;
+      next    = !feeds[3].expected.active;
+      earlier = feeds[3].expected.switches;
+      reg_write(4, CTRL, next ? MASK_SEL : '0);
+      select_model(3, next);
+      switched = '{default: 0};
+      fork
+        transport_switch(4'b1000, next);
+        begin
+          while (switched[3] == 0)
+            @(posedge clk);
+          do begin
+            @(posedge ring_clk);
+            #1.0;
+          end while (dmp_cycle + 1 + landing_delay < switched[3] + 156 + aims[k]);
+          u_ring.issue(1'b1, 4, CTRL, next ? '0 : MASK_SEL, tag);
+          select_model(3, !next, 1'b1);
+        end
+      join
+      settle_outputs();
+      either = feeds[3].expected.open_taken;
+      $display("  disarm aimed %0d cycles from the boundary: switch %0s", aims[k],
+               verdict[either]);
+      check_select(3, !next, either ? next : !next, "disarm near the boundary");
+
+      // Taken: the disarm armed a switch back, which is disarmed here.
+      // Cancelled: armed again, for the next report.
+      reg_write(4, CTRL, next ? MASK_SEL : '0);
+      select_model(3, next);
+      if (!either)
+        wait_switch_out(3, earlier + 1, "disarm near the boundary");
+      settle_outputs();
+      check_select(3, next, next, "disarm near the boundary");
+    end
+
+    // Every switch so far was hitless
+    if (u_scoreboard.falls != falls)
+      fail("eco cases: alignment lost in a deferred switch");
+    reg_expect(0, TOP_REALIGN, first_realign, "REALIGN after the deferred switches");
+
+    // ------------------------------------------------------------------
+    // Breach and misplaced overhead while pending
+    // ------------------------------------------------------------------
+
+    // The transports of instances 0 and 3 switch at their next multiframe
+    // start, which reports the armed switch. Instance 0 then bursts past
+    // the high limit, and instance 3 meets a spoiled overhead block at
+    // index 250 of the multiframe before, both ahead of the boundary. Each
+    // read side restarts at the following start and switches there.
+    begin
+      int          chosen  [2] = '{0, 3};
+      string       what    [2] = '{"breach while pending", "misplace while pending"};
+      bit          next    [4];
+      int          earlier [4];
+      longint      mark    [4];
+      longint      restart [4];
+      logic [31:0] breaches;
+      logic [31:0] misplaces;
+      int          steps;
+      int          waited;
+
+      foreach (chosen[k]) begin
+        int p;
+        p          = chosen[k];
+        next[p]    = !feeds[p].expected.active;
+        earlier[p] = feeds[p].expected.switches;
+        reg_write(p + 1, CTRL, next[p] ? MASK_SEL : '0);
+        select_model(p, next[p]);
+      end
+      reg_read(1, BREACH, breaches);
+      reg_read(4, MISPLACE, misplaces);
+      falls = u_scoreboard.falls;
+
+      // The burst starts about 840 blocks ahead of the start, so that the
+      // fill passes 504 blocks some 130 cycles after the report and about
+      // 160 cycles ahead of the boundary
+      @(posedge clk);
+      #0.2;
+      steps = steps_to_multiframe(0, 0);
+      if (steps < 620) begin
+        wait_clocks(steps + 20);
+        #0.2;
+        steps = steps_to_multiframe(0, 0);
+      end
+      wait_clocks(steps - 600);
+      do begin
+        @(posedge clk);
+        #0.2;
+      end while (steps_to_multiframe(0, 0) > 557);
+      feeds[0].pacer.burst_left = 700;
+
+      // Overhead count of each start that reports, and of the start one
+      // multiframe later at which the read side restarts
+      foreach (chosen[k]) begin
+        int p;
+        p          = chosen[k];
+        restart[p] = (feeds[p].stream.overheads + OH_PER_MULTIFRAME - 1) / OH_PER_MULTIFRAME *
+                     OH_PER_MULTIFRAME + OH_PER_MULTIFRAME;
+      end
+      if (feeds[3].stream.overheads > restart[3] - OH_PER_MULTIFRAME - 6)
+        fail("eco cases: instance 3 past the overhead block to spoil");
+      feeds[3].spoil_count = restart[3] - OH_PER_MULTIFRAME - 6;
+
+      // Instance 0 keeps its pacer, so that the demapper idles after the
+      // burst and its stream returns to its own skew. The slot count and the
+      // rate word stay as they are.
+      switched = '{default: 0};
+      fork
+        begin
+          while (feeds[0].stream.overheads % OH_PER_MULTIFRAME != 0) begin
+            @(posedge clk);
+            #0.2;
+          end
+          feeds[0].stream.switch_calendar(next[0]);
+          while (feeds[0].stream.calendar != next[0])
+            @(posedge clk);
+          switched[0] = dmp_cycle;
+          wait_clocks(20);
+          mark[0] = feeds[0].expected.pushed;
+        end
+        transport_switch(4'b1000, next[3]);
+        begin
+          while (switched[3] == 0)
+            @(posedge clk);
+          wait_clocks(20);
+          mark[3] = feeds[3].expected.pushed;
+        end
+      join
+
+      // Stale blocks go once the group has fallen and both events are past
+      waited = 0;
+      while (u_scoreboard.falls == falls && waited < 1000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (u_scoreboard.falls == falls)
+        fail("eco cases: alignment held through a breach and a misplace while pending");
+      $display("  breach while pending: group fell %0d cycles after the start",
+               u_scoreboard.fall_cycle - switched[0]);
+      wait_clocks(300);
+      foreach (chosen[k])
+        feeds[chosen[k]].expected.discard_until(mark[chosen[k]]);
+      feeds[3].spoil_count = -1;
+      reg_expect(1, BREACH, breaches + 1, "BREACH after a burst while pending");
+      reg_expect(4, MISPLACE, misplaces + 1, "MISPLACE after a spoiled overhead while pending");
+      foreach (chosen[k])
+        check_select(chosen[k], next[chosen[k]], !next[chosen[k]], what[k]);
+
+      // The group captures the multiframe after the restart, so the switch
+      // at the restart is read from STATUS, some 30 overhead periods into it
+      foreach (chosen[k]) begin
+        int p;
+        p = chosen[k];
+        while (feeds[p].stream.overheads < restart[p] + 30)
+          @(posedge clk);
+        reg_read(p + 1, STATUS, value);
+        if (value[OUT_LOCKED] !== 1'b1 || value[ACTIVE_SEL] !== next[p])
+          fail($sformatf("%s: partition %0d STATUS %h after the restart, ACTIVE_SEL expected %b",
+                         what[k], p, value, next[p]));
+      end
+
+      wait_aligned(50000, "eco cases after a breach and a misplace");
+      foreach (chosen[k])
+        wait_switch_out(chosen[k], earlier[chosen[k]] + 1, what[k]);
+      wait_blocks(2000, "eco cases after a breach and a misplace");
+      foreach (chosen[k])
+        check_select(chosen[k], next[chosen[k]], next[chosen[k]], what[k]);
+    end
+
+    // ------------------------------------------------------------------
+    // Loss of lock and a recentre while armed
+    // ------------------------------------------------------------------
+
+    // Instance 1 loses frame lock and the transport switches while it
+    // relocks. The read side restarts at the multiframe start that brings
+    // multiframe lock back, which names the armed copy.
+    begin
+      bit next;
+      int earlier;
+      next    = !feeds[1].expected.active;
+      earlier = feeds[1].expected.switches;
+      reg_write(2, CTRL, next ? MASK_SEL : '0);
+      select_model(1, next);
+      spoil_overheads(4'b0010, LOSS_PATTERN, 100, "eco cases loss of lock");
+      transport_switch(4'b0010, next);
+      wait_aligned(50000, "eco cases after a loss of lock");
+      wait_switch_out(1, earlier + 1, "loss of lock while armed");
+      wait_blocks(2000, "eco cases after a loss of lock");
+      check_select(1, next, next, "loss of lock while armed");
+    end
+
+    // Instance 2 recentres after the report and before its boundary, and
+    // switches where the read side restarts
+    begin
+      bit     next;
+      int     earlier;
+      longint restart;
+      next    = !feeds[2].expected.active;
+      earlier = feeds[2].expected.switches;
+      reg_write(3, CTRL, next ? MASK_SEL : '0);
+      select_model(2, next);
+      switched = '{default: 0};
+      fork
+        transport_switch(4'b0100, next);
+        begin
+          while (switched[2] == 0)
+            @(posedge clk);
+          mark    = feeds[2].expected.pushed;
+          restart = feeds[2].stream.overheads / OH_PER_MULTIFRAME * OH_PER_MULTIFRAME +
+                    OH_PER_MULTIFRAME;
+          reg_write(3, CTRL, RECENTRE | (next ? MASK_SEL : '0));
+          feeds[2].expected.discard_until(mark);
+        end
+      join
+      while (feeds[2].stream.overheads < restart + 30)
+        @(posedge clk);
+      reg_read(3, STATUS, value);
+      if (value[OUT_LOCKED] !== 1'b1 || value[ACTIVE_SEL] !== next)
+        fail($sformatf("recentre while armed: partition 2 STATUS %h after the restart, %s %b",
+                       value, "ACTIVE_SEL expected", next));
+      wait_aligned(50000, "eco cases after a recentre");
+      wait_switch_out(2, earlier + 1, "recentre while armed");
+      wait_blocks(2000, "eco cases after a recentre");
+      check_select(2, next, next, "recentre while armed");
+    end
+
+    // ------------------------------------------------------------------
+    // Core reset while armed
+    // ------------------------------------------------------------------
+
+    for (int p = 0; p < 4; p++) begin
+      reg_write(p + 1, CTRL, feeds[p].expected.active ? '0 : MASK_SEL);
+      select_model(p, !feeds[p].expected.active);
+    end
+    stop_feeds();
+    pulse_reset(1'b1, 1'b0, 30.0);
+    u_ring.wait_cycles(16);
+    for (int p = 0; p < 4; p++) begin
+      check_select(p, 1'b0, 1'b0, "core reset while armed");
+      feeds[p].expected.reset_select();
+    end
+    configure_partitions();
+    restart_feeds();
+    wait_aligned(50000, "eco cases after a core reset");
+    wait_blocks(3000, "eco cases after a core reset");
+    for (int p = 0; p < 4; p++) begin
+      check_select(p, 1'b0, 1'b0, "core reset while armed");
+      if (feeds[p].expected.active)
+        fail($sformatf("eco cases: instance %0d switched after a core reset", p));
+    end
+  endtask
+
+  // ====================================================================
+  // Mask select run of the ECO revision
+  // ====================================================================
+
+  // A select write arms the switch, the transport resizes at its next
+  // multiframe start and the output follows there
+  task automatic select_deferred(input int p, input bit select, input string what);
+    int          switches;
+    logic [31:0] value;
+    switches = feeds[p].expected.switches;
+    reg_write(p + 1, CTRL, select ? MASK_SEL : '0);
+    select_model(p, select);
+    check_select(p, select, !select, what);
+    transport_switch(4'b0001 << p, select);
+    wait_switch_out(p, switches + 1, what);
+    check_status_bit(p, ACTIVE_SEL, select, what);
+    wait_blocks(2000, what);
+    reg_read(p + 1, MISPLACE, value);
+    if (value !== '0)
+      fail($sformatf("%s: MISPLACE %0d", what, value));
+  endtask
+
+  // The base run with the select taken at the resize
+  task automatic test_masks_deferred();
+    logic [31:0] value;
+
+    spacing = 1;
+    mask_a  = '{20'h00008, 20'h00000, 20'h00020, 20'h00000};
+    mask_b  = '{20'h00010, 20'h00000, 20'h00040, 20'h00001};
+    skew    = '{0, 12, 24, 36};
+    ppm     = '{default: 0};
+    bring_up(1'b0, 1'b0);
+    wait_aligned(50000, "masks");
+    wait_blocks(2000, "masks");
+
+    // Select write and resize: new positions from the multiframe start,
+    // increment held until a rate word
+    feeds[0].rate_enable = 1'b0;
+    wait_clocks(20);
+    select_deferred(0, 1'b1, "masks select");
+    reg_read(1, STATUS, value);
+    if (value[RATE_HOLD] !== 1'b1 || value[RATIO_READY] !== 1'b1)
+      fail($sformatf("masks: STATUS %h with no rate word since the select write", value));
+    check_rate(0, "masks select hold");
+    check_status_bit(0, RATE_HOLD, 1'b1, "masks select hold");
+    feeds[0].rate_now = 1'b1;
+    wait_clocks(60);
+    reg_read(1, STATUS, value);
+    if (value[RATE_HOLD] !== 1'b0 || value[RATIO_READY] !== 1'b1 || value[TX_C] !== 1'b1)
+      fail($sformatf("masks: STATUS %h after a rate word", value));
+    feeds[0].rate_enable = 1'b1;
+    check_fill(0, "masks select");
+    select_deferred(0, 1'b0, "masks select back");
+
+    // Active mask written with its own value restarts the divider
+    feeds[0].rate_enable = 1'b0;
+    wait_clocks(20);
+    reg_write(1, MASK_A, mask_a[0]);
+    check_status_bit(0, RATE_HOLD, 1'b1, "masks MASK_A write");
+    feeds[0].rate_now = 1'b1;
+    wait_clocks(60);
+    check_status_bit(0, RATE_HOLD, 1'b0, "masks after a rate word");
+    feeds[0].rate_enable = 1'b1;
+
+    // Inactive mask write restarts the divider
+    feeds[1].rate_enable = 1'b0;
+    wait_clocks(20);
+    reg_write(2, MASK_B, 32'h0000_0400);
+    check_status_bit(1, RATE_HOLD, 1'b1, "masks MASK_B write");
+    check_rate(1, "masks MASK_B hold");
+    feeds[1].rate_now = 1'b1;
+    wait_clocks(60);
+    check_status_bit(1, RATE_HOLD, 1'b0, "masks after a rate word");
+
+    wait_clocks(20);
+    reg_write(2, MASK_A, mask_a[1]);
+    check_status_bit(1, RATE_HOLD, 1'b1, "masks MASK_A write");
+    feeds[1].rate_now = 1'b1;
+    wait_clocks(60);
+    check_status_bit(1, RATE_HOLD, 1'b0, "masks after a rate word");
+
+    // Spacing write, same value
+    wait_clocks(20);
+    reg_write(2, SPACING, 32'd1);
+    check_status_bit(1, RATE_HOLD, 1'b1, "masks SPACING write");
+    check_rate(1, "masks SPACING hold");
+    feeds[1].rate_now = 1'b1;
+    wait_clocks(60);
+    check_status_bit(1, RATE_HOLD, 1'b0, "masks after a rate word");
+    feeds[1].rate_enable = 1'b1;
+    check_fill(1, "masks");
+
+    // Transport switch to calendar B, with request and acknowledge, and
+    // nothing armed: the output keeps mask A until the select is written
+    feeds[2].stream.request = 1'b1;
+    wait_clocks(200);
+    feeds[2].stream.acknowledge = 1'b1;
+    feeds[2].stream.switch_calendar(1'b1);
+    wait_clocks(200);
+    reg_read(3, STATUS, value);
+    if (value[RX_C] !== 1'b1 || value[RX_CR] !== 1'b1 || value[RX_CA] !== 1'b1 ||
+        value[ACTIVE_SEL] !== 1'b0)
+      fail($sformatf("masks: STATUS %h after a calendar switch", value));
+    wait_blocks(1000, "masks calendar switch");
+    check_status_bit(2, TX_C, 1'b1, "masks calendar switch");
+    feeds[2].stream.request     = 1'b0;
+    feeds[2].stream.acknowledge = 1'b0;
+    select_deferred(2, 1'b1, "masks select after a calendar switch");
+    reg_read(3, STATUS, value);
+    if (value[RX_CR] !== 1'b0 || value[RX_CA] !== 1'b0 || value[RX_C] !== 1'b1)
+      fail($sformatf("masks: STATUS %h after request and acknowledge ended", value));
+
+    check_top_aligned("masks");
+    for (int p = 0; p < 4; p++)
+      check_locked(p, "masks end");
+  endtask
