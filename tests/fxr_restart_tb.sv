// ----------------------------------------------------------------------
// fxr_restart_tb.sv    Read-side restart on a new calendar
// ----------------------------------------------------------------------

module fxr_restart_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Partition registers
  localparam int CTRL      = 'h1;
  localparam int SPACING   = 'h2;
  localparam int MASK_A    = 'h3;
  localparam int MASK_B    = 'h4;
  localparam int STATUS    = 'h5;
  localparam int FILL      = 'h6;
  localparam int LOCK_LOSS = 'h8;
  localparam int BREACH    = 'h9;
  localparam int MISPLACE  = 'hB;

  // Top registers
  localparam int TOP_REALIGN = 'h4;

  // Partition STATUS bits
  localparam int FRAME_LOCK  = 0;
  localparam int MF_LOCK     = 1;
  localparam int OUT_LOCKED  = 2;
  localparam int RATIO_READY = 9;
  localparam int CENTRE_FAIL = 11;

  // Every instance at k = 20 and a spacing of 1 on calendar A
  localparam int RUN_SPACING = 1;
  localparam int SKEWS [4]   = '{20, 0, 35, 10};

  // Instance whose transport changes to calendar B, and B per run. The
  // probes below name u_recon_1, so RESIZED must stay 1.
  localparam int          RESIZED  = 1;
  localparam logic [19:0] MASK_K1  = 20'hFFFFE;
  localparam logic [19:0] MASK_K2  = 20'hFFBFE;

  // Demapper and software timing in clk cycles. Centring on A's ratio
  // from the recorded start takes about 1,610 cycles at k = 1 and 1,075
  // at k = 2, so the select write lands in the second half of either.
  localparam int RATE_FOLLOW  = 200;
  localparam int RATE_MIN     = 800;
  localparam int RATE_SPAN    = 3201;
  localparam int WRITE_OFFSET = 1000;
  localparam int WRITE_SLACK  = 30;
  localparam int WRITE_RATE   = 100;

  // Latency band from RUN_SETTLE cycles after RUN begins
  localparam int RUN_SETTLE  = 20000;
  localparam int BAND_WINDOW = 6000;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [527:0] dmp_block;
  logic [7:0]   dmp_count;
  logic [95:0]  dmp_rate;
  logic [3:0]   dmp_rate_valid;
  logic [527:0] dmx_block;
  logic [1:0]   dmx_count;
  logic [1:0]   dmx_mf_start;
  logic         dmx_aligned;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [19:0]  scan_out;

  fxr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dmp_block      (dmp_block),
    .dmp_count      (dmp_count),
    .dmp_rate       (dmp_rate),
    .dmp_rate_valid (dmp_rate_valid),
    .dmx_block      (dmx_block),
    .dmx_count      (dmx_count),
    .dmx_mf_start   (dmx_mf_start),
    .dmx_aligned    (dmx_aligned),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  for (genvar i = 0; i < 4; i++) begin : g_demapper
    fxr_demapper #(
      .INDEX (i)
    ) u_demapper (
      .clk        (clk),
      .block      (dmp_block[i * 132 +: 132]),
      .count      (dmp_count[i * 2 +: 2]),
      .rate       (dmp_rate[i * 24 +: 24]),
      .rate_valid (dmp_rate_valid[i])
    );
  end

  fxr_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_rst_n (rst_n),
    .in_valid   (ring_in_valid),
    .in_sop     (ring_in_sop),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_sop    (ring_out_sop),
    .out_data   (ring_out_data)
  );

  fxr_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (rst_n),
    .dmx_block    (dmx_block),
    .dmx_count    (dmx_count),
    .dmx_mf_start (dmx_mf_start),
    .dmx_aligned  (dmx_aligned)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.06667;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Resized instance at its ports and read side
  // ====================================================================

  string  phase;
  longint cycle;

  // Cycle in which each multiframe start was on dmp_block, by its count
  longint start_cycle [longint];
  longint rate_cycle;
  bit     varying;

  // Register writes at the partition
  int     writes;
  longint write_cycle;
  bit     write_run;
  bit     write_recorded;

  // Read side
  bit     run_before;
  int     rises;
  longint rise_cycle;
  int     rise_latency;
  int     rise_fill;
  int     leaves;
  longint leave_cycle;

  // Lock and latency band
  bit     lock_watch;
  bit     lock_lost;
  longint band_from;
  int     band_latency;
  int     band_low;
  int     band_high;
  bit     band_failed;
  bit     band_left;

  function automatic bit in_band(input int latency);
    return latency >= LATENCY_TARGET - LATENCY_BAND && latency <= LATENCY_TARGET + LATENCY_BAND;
  endfunction

  always @(posedge clk) begin
    logic [65:0] block;
    int          lanes;
    bit          run_now;
    int          latency;

    cycle++;

    lanes = dmp_count[RESIZED * 2 +: 2] === 2'd3 ? 2 : int'(dmp_count[RESIZED * 2 +: 2]);
    for (int lane = 0; lane < lanes; lane++) begin
      block = dmp_block[RESIZED * 132 + lane * 66 +: 66];
      if (starts_multiframe(block) && block[63:60] === 4'(RESIZED))
        start_cycle[overhead_count(block)] = cycle;
    end

    // A new interval after each rate word
    if (dmp_rate_valid[RESIZED] === 1'b1) begin
      rate_cycle = cycle;
      if (varying)
        feeds[RESIZED].rate_interval = RATE_MIN + int'(feeds[RESIZED].pacer.random() % RATE_SPAN);
    end

    if (dut.u_recon_1.reg_req === 1'b1 && dut.u_recon_1.reg_write === 1'b1) begin
      writes++;
      write_cycle    = cycle;
      write_run      = dut.u_recon_1.u_centre.read_run === 1'b1;
      write_recorded = dut.u_recon_1.u_centre.recorded === 1'b1;
    end

    run_now = dut.u_recon_1.u_centre.read_run === 1'b1;
    if (run_now && !run_before) begin
      rises++;
      rise_cycle   = cycle;
      rise_latency = int'(dut.u_recon_1.latency);
      rise_fill    = int'(dut.u_recon_1.fill);
    end
    if (!run_now && run_before) begin
      leaves++;
      leave_cycle = cycle;
    end
    run_before = run_now;

    if (lock_watch && dut.u_recon_1.mf_lock !== 1'b1 && !lock_lost) begin
      fail($sformatf("%s: partition %0d lost multiframe lock", phase, RESIZED));
      lock_lost = 1'b1;
    end

    if (band_from > 0 && cycle >= band_from && cycle < band_from + BAND_WINDOW) begin
      latency = int'(dut.u_recon_1.latency);
      if (cycle == band_from) begin
        band_latency = latency;
        band_low     = latency;
        band_high    = latency;
      end
      if (latency < band_low)
        band_low = latency;
      if (latency > band_high)
        band_high = latency;
      if (!in_band(latency) && !band_failed) begin
        fail($sformatf("%s: latency %0d at RUN + %0d cycles, outside %0d +/- %0d", phase, latency,
                       cycle - rise_cycle, LATENCY_TARGET, LATENCY_BAND));
        band_failed = 1'b1;
      end
      if (!run_now && !band_left) begin
        fail($sformatf("%s: read side out of RUN at RUN + %0d cycles", phase, cycle - rise_cycle));
        band_left = 1'b1;
      end
    end
  end

  // ====================================================================
  // Register access and waits
  // ====================================================================

  task automatic reg_read(input int target, input int address, output logic [31:0] data);
    u_ring.transact(1'b0, target, address, '0, data);
  endtask

  task automatic reg_write(input int target, input int address, input logic [31:0] data);
    logic [31:0] ignored;
    u_ring.transact(1'b1, target, address, data, ignored);
  endtask

  task automatic reg_expect(input int target, input int address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    reg_read(target, address, data);
    if (data !== expected)
      fail($sformatf("%s: %s of target %0d reads %0d, expected %0d", phase, name, target, data,
                     expected));
  endtask

  task automatic wait_clocks(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_aligned(input int timeout, output bit aligned);
    int waited;
    waited = 0;
    while (!(dmx_aligned === 1'b1 && u_scoreboard.all_synced()) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    aligned = waited < timeout;
    if (!aligned)
      fail($sformatf("%s: not aligned after %0d cycles", phase, timeout));
  endtask

  task automatic wait_blocks(input int count);
    longint start [4];
    int     waited;
    bit     done;
    foreach (start[i])
      start[i] = feeds[i].expected.matched;
    waited = 0;
    done   = 1'b0;
    while (!done && waited < count + 4000) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      foreach (start[i])
        if (feeds[i].expected.matched - start[i] < longint'(count))
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("%s: fewer than %0d blocks matched", phase, count));
  endtask

  task automatic wait_start(input longint count, input int timeout, output longint seen);
    int waited;
    waited = 0;
    while (!start_cycle.exists(count) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    seen = start_cycle.exists(count) ? start_cycle[count] : -1;
    if (seen < 0)
      fail($sformatf("%s: multiframe start %0d of instance %0d not sent in %0d cycles", phase,
                     count, RESIZED, timeout));
  endtask

  // STATUS bits of the resized partition from FRAME_LOCK to CENTRE_FAIL,
  // each 0 or 1, or -1 to skip
  task automatic check_status(input int expected [12], input string what);
    logic [31:0] value;
    reg_read(RESIZED + 1, STATUS, value);
    for (int b = 0; b < 12; b++) begin
      if (expected[b] >= 0 && value[b] !== 1'(expected[b])) begin
        fail($sformatf("%s: partition %0d STATUS %h %s, bit %0d expected %0d", phase, RESIZED,
                       value, what, b, expected[b]));
        break;
      end
    end
  endtask

  task automatic check_locked(input int p);
    logic [31:0] value;
    reg_read(p + 1, STATUS, value);
    if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1 || value[OUT_LOCKED] !== 1'b1 ||
        value[RATIO_READY] !== 1'b1 || value[CENTRE_FAIL] !== 1'b0)
      fail($sformatf("%s: partition %0d STATUS %h", phase, p, value));
  endtask

  // A write to the resized partition issued just after a ring edge, so
  // that it lands landing_delay cycles later. With a target the issue
  // waits until it lands at or after that cycle.
  longint landing_delay;

  task automatic timed_write(input int address, input logic [31:0] data, input longint target,
                             output longint landed);
    int     earlier;
    longint issued;
    do begin
      @(posedge ring_clk);
      #1.0;
    end while (target > 0 && cycle + landing_delay < target);
    earlier = writes;
    issued = cycle;
    if (address == CTRL)
      feeds[RESIZED].rate_timer = 0;
    reg_write(RESIZED + 1, address, data);
    landed = writes == earlier + 1 ? write_cycle : -1;
    if (landed < 0)
      fail($sformatf("%s: %0d writes seen at partition %0d for one", phase, writes - earlier,
                     RESIZED));
    else if (target <= 0)
      landing_delay = landed - issued;
  endtask

  // ====================================================================
  // Reset and traffic
  // ====================================================================

  // Reset edges are kept clear of both clock edges
  task automatic settle();
    real ring_phase;
    do begin
      @(negedge clk);
      #0.13;
      ring_phase = $realtime - 3.3;
      ring_phase = ring_phase - 10.0 * $floor(ring_phase / 10.0);
    end while (ring_phase < 0.3 || (ring_phase > 4.7 && ring_phase < 5.3) || ring_phase > 9.7);
  endtask

  task automatic pulse_reset(input bit ring, input real length);
    settle();
    rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(length);
    settle();
    rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  task automatic configure_partitions();
    for (int p = 0; p < 4; p++) begin
      reg_write(p + 1, SPACING, RUN_SPACING);
      reg_write(p + 1, MASK_A, 32'h0);
      reg_write(p + 1, MASK_B, 32'h0);
    end
  endtask

  // The resized stream and its model hold calendar B from the start, and
  // use it once the transport or the select names it
  task automatic start_feeds(input longint first_overhead, input logic [19:0] mask_b);
    int longest;
    longest = 0;
    for (int p = 0; p < 4; p++) begin
      feeds[p].setup(RUN_SPACING, 20'h0, p == RESIZED ? mask_b : 20'h0, first_overhead);
      feeds[p].rate_interval = 1024;
      if (SKEWS[p] > longest)
        longest = SKEWS[p];
    end
    for (int c = 0; c <= longest; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (SKEWS[p] == c) begin
          feeds[p].running     = 1'b1;
          feeds[p].rate_enable = 1'b1;
          feeds[p].rate_now    = 1'b1;
        end
      end
      @(posedge clk);
    end
  endtask

  function automatic void stop_feeds();
    foreach (feeds[p]) begin
      feeds[p].running     = 1'b0;
      feeds[p].rate_enable = 1'b0;
    end
  endfunction

  // ====================================================================
  // Restart on calendar B
  // ====================================================================

  // Instance 1 runs on A at k = 20 and gets B with k slots. Its transport
  // changes to B at multiframe start X while the select stays on A, so
  // the read side leaves RUN and records start X + 1, centring on A's
  // ratio. The select write to B lands WRITE_OFFSET cycles after that
  // start and a rate word follows WRITE_RATE cycles later. RUN must begin
  // at 256 positions of B's ratio and stay in the band.
  task automatic run_restart(input string name, input logic [19:0] mask_b, input bit first);
    int          k;
    bit          misplaced;
    logic [31:0] misplaces;
    logic [31:0] breaches;
    logic [31:0] losses;
    logic [31:0] realigns;
    logic [31:0] value;
    int          falls;
    int          rises_before;
    int          leaves_before;
    int          waited;
    longint      landed;
    longint      x_count;
    longint      x_cycle;
    longint      t1;
    longint      rate_sent;
    bit          aligned;
    string       run_text;
    string       band_text;
    string       side_text;
    string       record_text;
    int          misplace_count;
    int          breach_count;

    phase     = name;
    k         = available_slots(mask_b);
    varying   = 1'b0;
    band_from = 0;
    start_cycle.delete();

    // From start X the read side on A drains the buffer at about 5/3
    // blocks a cycle, so it reaches the low fill limit within a few cycles
    // of the first overhead position after X. At k = 1 that position takes
    // a data block, and MISPLACE counts it whether or not a breach came
    // first. At n = 1 an overhead period of A holds a whole number of
    // periods of B when k + 1 divides 21 (k = 2), so the overhead
    // positions take overhead blocks and only BREACH counts.
    misplaced = ((SLOTS * RUN_SPACING + 1) % (k * RUN_SPACING + 1)) != 0;

    // ------------------------------------------------------------------
    // Bring-up on calendar A
    // ------------------------------------------------------------------

    if (first) begin
      pulse_reset(1'b1, 60.0);
      u_ring.wait_cycles(3);
      u_ring.enumerate(3);
    end else begin
      stop_feeds();
      pulse_reset(1'b0, 30.0);
      u_ring.wait_cycles(16);
    end
    configure_partitions();
    start_feeds(252, mask_b);
    wait_aligned(50000, aligned);
    wait_blocks(3000);
    for (int p = 0; p < 4; p++)
      check_locked(p);

    reg_read(RESIZED + 1, MISPLACE, misplaces);
    reg_read(RESIZED + 1, BREACH, breaches);
    reg_read(RESIZED + 1, LOCK_LOSS, losses);
    reg_read(0, TOP_REALIGN, realigns);
    falls      = u_scoreboard.falls;
    lock_lost  = 1'b0;
    lock_watch = 1'b1;

    // ------------------------------------------------------------------
    // MASK_B in RUN, then a rate word
    // ------------------------------------------------------------------

    feeds[RESIZED].rate_enable = 1'b0;
    wait_clocks(20);
    timed_write(MASK_B, 32'(mask_b), 0, landed);
    check_status('{-1, -1, 1, 0, -1, -1, -1, -1, -1, -1, 1, -1}, "after the MASK_B write");
    feeds[RESIZED].rate_now = 1'b1;
    wait_clocks(60);
    check_status('{1, 1, 1, 0, 0, -1, -1, -1, -1, 1, 0, 0}, "after the rate word");
    feeds[RESIZED].rate_enable = 1'b1;
    $display("%s: MASK_B %h (k = %0d) written, writes land %0d cycles after issue", phase,
             mask_b, k, landing_delay);

    // ------------------------------------------------------------------
    // Transport on B from multiframe start X
    // ------------------------------------------------------------------

    rises_before  = rises;
    leaves_before = leaves;
    do begin
      @(posedge clk);
      #0.2;
    end while (feeds[RESIZED].stream.overheads % OH_PER_MULTIFRAME != 0);
    x_count = feeds[RESIZED].stream.overheads;
    feeds[RESIZED].stream.switch_calendar(1'b1);
    feeds[RESIZED].rate_enable = 1'b0;
    while (feeds[RESIZED].stream.calendar != 1'b1) begin
      @(posedge clk);
      #0.2;
    end
    feeds[RESIZED].pacer.set_rate(RUN_SPACING, k, 0);
    wait_start(x_count, 100, x_cycle);

    fork
      begin
        while (cycle < x_cycle + RATE_FOLLOW - 2)
          @(posedge clk);
        feeds[RESIZED].rate_value  = rate_word(RUN_SPACING, k);
        feeds[RESIZED].rate_now    = 1'b1;
        feeds[RESIZED].rate_enable = 1'b1;
        varying = 1'b1;
      end
      begin
        waited = 0;
        while ((leaves == leaves_before || u_scoreboard.falls == falls) && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
      end
    join
    feeds[RESIZED].expected.active = 1'b1;
    if (leaves == leaves_before)
      fail($sformatf("%s: read side still in RUN %0d cycles after start X", phase,
                     cycle - x_cycle));
    else
      $display("%s: start X (overhead %0d) sent at cycle %0d, read side left RUN %0d cycles later",
               phase, x_count, x_cycle, leave_cycle - x_cycle);
    if (u_scoreboard.falls == falls)
      fail($sformatf("%s: group still aligned after start X", phase));

    reg_read(RESIZED + 1, MISPLACE, value);
    misplace_count = int'(value - misplaces);
    misplaces      = value;
    reg_read(RESIZED + 1, BREACH, value);
    breach_count = int'(value - breaches);
    breaches     = value;
    $display("%s: MISPLACE counted %0d and BREACH %0d after start X", phase, misplace_count,
             breach_count);
    if (misplaced && (misplace_count != 1 || breach_count > 1))
      fail($sformatf("%s: MISPLACE counted %0d and BREACH %0d after start X, expected 1 and at most 1",
                     phase, misplace_count, breach_count));
    if (!misplaced && (misplace_count != 0 || breach_count != 1))
      fail($sformatf("%s: MISPLACE counted %0d and BREACH %0d after start X, expected 0 and 1",
                     phase, misplace_count, breach_count));
    reg_expect(RESIZED + 1, LOCK_LOSS, losses, "LOCK_LOSS after start X");
    check_status('{1, 1, 0, 0, 1, -1, -1, -1, -1, 1, -1, 0}, "on calendar B with A selected");

    // ------------------------------------------------------------------
    // Start X + 1 recorded, select write during the centring
    // ------------------------------------------------------------------

    wait_start(x_count + OH_PER_MULTIFRAME, 5000, t1);
    waited = 0;
    while (dut.u_recon_1.u_centre.recorded !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (dut.u_recon_1.u_centre.recorded !== 1'b1)
      fail($sformatf("%s: start X + 1 sent at cycle %0d not recorded", phase, t1));
    else
      $display("%s: start X + 1 sent at cycle t1 = %0d, recorded %0d cycles later", phase, t1,
               cycle - t1);

    timed_write(CTRL, 32'h1, t1 + WRITE_OFFSET, landed);
    side_text   = write_run ? "in RUN" : "in IDLE";
    record_text = write_recorded ? "recorded" : "not recorded";
    $display("%s: CTRL.MASK_SEL = 1 landed at t1 + %0d, read side %s, start %s", phase,
             landed - t1, side_text, record_text);
    if (landed - t1 < WRITE_OFFSET - WRITE_SLACK || landed - t1 > WRITE_OFFSET + WRITE_SLACK)
      fail($sformatf("%s: select write landed at t1 + %0d, expected about t1 + %0d", phase,
                     landed - t1, WRITE_OFFSET));
    if (write_run || !write_recorded)
      fail($sformatf("%s: select write landed outside the centring on start X + 1", phase));

    while (cycle < landed + WRITE_RATE - 2)
      @(posedge clk);
    feeds[RESIZED].rate_now = 1'b1;
    rate_sent = rate_cycle;
    while (rate_cycle == rate_sent)
      @(posedge clk);
    $display("%s: rate word %h sent %0d cycles after the select write", phase,
             rate_word(RUN_SPACING, k), rate_cycle - landed);

    // ------------------------------------------------------------------
    // RUN on B
    // ------------------------------------------------------------------

    waited = 0;
    while (rises == rises_before && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    if (rises == rises_before) begin
      fail($sformatf("%s: read side not in RUN %0d cycles after t1", phase, cycle - t1));
      run_text = "no RUN";
    end else begin
      $display("%s: RUN at t1 + %0d, latency %0d positions, fill %0d blocks", phase,
               rise_cycle - t1, rise_latency, rise_fill);
      if (!in_band(rise_latency))
        fail($sformatf("%s: RUN began at latency %0d (fill %0d), outside %0d +/- %0d", phase,
                       rise_latency, rise_fill, LATENCY_TARGET, LATENCY_BAND));
      band_from   = rise_cycle + RUN_SETTLE;
      band_failed = 1'b0;
      band_left   = 1'b0;
      run_text    = $sformatf("latency at RUN %0d, fill at RUN %0d, t1 to RUN %0d cycles",
                              rise_latency, rise_fill, rise_cycle - t1);

      fork
        begin
          wait_aligned(20000, aligned);
          if (aligned) begin
            wait_blocks(3000);
            $display("%s: group aligned again", phase);
          end
        end
        while (cycle < band_from + BAND_WINDOW)
          @(posedge clk);
      join
    end

    // ------------------------------------------------------------------
    // End state
    // ------------------------------------------------------------------

    lock_watch = 1'b0;
    if (band_from > 0) begin
      band_text = $sformatf("latency at RUN + %0d %0d (%0d to %0d over %0d cycles)", RUN_SETTLE,
                            band_latency, band_low, band_high, BAND_WINDOW);
      reg_read(RESIZED + 1, FILL, value);
      if (!in_band(int'(value[31:16])))
        fail($sformatf("%s: FILL reads latency %0d, fill %0d at the end", phase, value[31:16],
                       value[10:0]));
    end else begin
      band_text = "no band";
    end
    check_status('{1, 1, 1, 1, 1, -1, -1, -1, -1, 1, 0, 0}, "at the end");
    reg_expect(RESIZED + 1, MISPLACE, misplaces, "MISPLACE at the end");
    reg_expect(RESIZED + 1, BREACH, breaches, "BREACH at the end");
    reg_expect(RESIZED + 1, LOCK_LOSS, losses, "LOCK_LOSS at the end");
    reg_expect(0, TOP_REALIGN, realigns + 1, "REALIGN at the end");
    if (dmx_aligned !== 1'b1 || !u_scoreboard.all_synced())
      fail($sformatf("%s: group not aligned at the end", phase));
    if (rises > rises_before + 1)
      fail($sformatf("%s: read side entered RUN %0d times after start X", phase,
                     rises - rises_before));
    if (u_scoreboard.falls != falls + 1)
      fail($sformatf("%s: group fell %0d times, expected once", phase, u_scoreboard.falls - falls));
    band_from = 0;

    $display("run %s  k = %0d, %s, %s", name, k, run_text, band_text);
  endtask

  // ====================================================================
  // Run control
  // ====================================================================

  task automatic finish_bench();
    u_ring.report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    phase         = "bring-up";
    cycle         = 0;
    rate_cycle    = -1;
    varying       = 1'b0;
    writes        = 0;
    run_before    = 1'b0;
    rises         = 0;
    leaves        = 0;
    lock_watch    = 1'b0;
    lock_lost     = 1'b0;
    band_from     = 0;
    landing_delay = 0;

    if (self_test() != 0)
      fail("reference model self-test");
    for (int p = 0; p < 4; p++)
      feeds[p] = new(p, 1);

    #2.0;
    run_restart("k1", MASK_K1, 1'b1);
    run_restart("k2", MASK_K2, 1'b0);
    finish_bench();
  end

  initial begin
    #1.0;
    #(300.0 * 1000.0);
    fail("watchdog: run still going at 300 us");
    finish_bench();
  end

endmodule
