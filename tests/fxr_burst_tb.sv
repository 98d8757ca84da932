// ----------------------------------------------------------------------
// fxr_burst_tb.sv    Demapper bursts and pauses against the buffer limits
// ----------------------------------------------------------------------

module fxr_burst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Partition registers
  localparam int SPACING = 'h2;
  localparam int MASK_A  = 'h3;
  localparam int MASK_B  = 'h4;
  localparam int STATUS  = 'h5;
  localparam int FILL    = 'h6;
  localparam int BREACH  = 'h9;

  // Partition STATUS bits
  localparam int FRAME_LOCK  = 0;
  localparam int MF_LOCK     = 1;
  localparam int OUT_LOCKED  = 2;
  localparam int RATIO_READY = 9;
  localparam int CENTRE_FAIL = 11;

  // High fill limits of the base and the deep buffer
  localparam int BASE_HIGH = 504;
  localparam int DEEP_HIGH = 1016;

  // Calendars of the locked buffer run: k = 20, 20, 10 and 1 at a spacing of 1
  localparam int          RUN_SPACING = 1;
  localparam logic [19:0] MASKS [4]   = '{20'h00000, 20'h00000, 20'hAAAAA, 20'hFFF7F};
  localparam int          SKEWS [4]   = '{15, 0, 45, 30};

  // Instances that carry the bursts, one for each k
  localparam int CASE_INSTANCES [3] = '{0, 2, 3};

  // Output blocks a cycle that the trim adds or takes at its limit
  localparam real TRIM_LIMIT = 1.0 / 256.0;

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
  // Register access and waits
  // ====================================================================

  task automatic reg_read(input int target, input int address, output logic [31:0] data);
    u_ring.transact(1'b0, target, address, '0, data);
  endtask

  task automatic reg_write(input int target, input int address, input logic [31:0] data);
    logic [31:0] ignored;
    u_ring.transact(1'b1, target, address, data, ignored);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_aligned(input int timeout, input string what);
    int waited;
    waited = 0;
    while (!(dmx_aligned === 1'b1 && u_scoreboard.all_synced()) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("%s: not aligned after %0d cycles", what, timeout));
  endtask

  // Every instance matches a number of blocks in order
  task automatic wait_blocks(input int count, input string what);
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
      fail($sformatf("%s: fewer than %0d blocks matched", what, count));
  endtask

  // ====================================================================
  // Reset and bring-up
  // ====================================================================

  // Reset edges are kept clear of both clock edges
  task automatic settle();
    real phase;
    do begin
      @(negedge clk);
      #0.13;
      phase = $realtime - 3.3;
      phase = phase - 10.0 * $floor(phase / 10.0);
    end while (phase < 0.3 || (phase > 4.7 && phase < 5.3) || phase > 9.7);
  endtask

  task automatic reset_all();
    settle();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    settle();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    int longest;
    u_ring.wait_cycles(3);
    u_ring.enumerate(3);
    for (int p = 0; p < 4; p++) begin
      reg_write(p + 1, SPACING, RUN_SPACING);
      reg_write(p + 1, MASK_A, 32'(MASKS[p]));
      reg_write(p + 1, MASK_B, 32'h0);
    end

    longest = 0;
    for (int p = 0; p < 4; p++) begin
      feeds[p].setup(RUN_SPACING, MASKS[p], 20'h0, 252);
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

  // ====================================================================
  // Figures of one instance
  // ====================================================================

  function automatic int slots_of(input int p);
    return available_slots(MASKS[p]);
  endfunction

  function automatic real ratio_of(input int p);
    return ratio(RUN_SPACING, slots_of(p));
  endfunction

  // Crunched blocks a cycle of the nominal schedule
  function automatic real input_rate(input int p);
    return 5.0 / 3.0 / ratio_of(p);
  endfunction

  // Burst length whose excess over the schedule lies midway between the
  // headroom of the two depths
  function automatic int case_burst(input int p);
    real headroom;
    headroom = real'(BASE_HIGH + DEEP_HIGH) / 2.0 - target_fill(RUN_SPACING, slots_of(p));
    return int'(headroom / (2.0 - input_rate(p)));
  endfunction

  // The schedule is back in its normal range after a pause or a burst
  function automatic bit caught_up(input int p);
    return feeds[p].pacer.credit >= 0 && feeds[p].pacer.credit < 3 * feeds[p].pacer.denominator;
  endfunction

  task automatic check_locked(input int p, input string what);
    logic [31:0] value;
    reg_read(p + 1, STATUS, value);
    if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1 || value[OUT_LOCKED] !== 1'b1 ||
        value[RATIO_READY] !== 1'b1 || value[CENTRE_FAIL] !== 1'b0)
      fail($sformatf("%s: partition %0d STATUS %h", what, p, value));
  endtask

  // Fill back at its target, within the latency band
  task automatic check_fill(input int p, input string what);
    logic [31:0] value;
    real         low;
    real         high;
    reg_read(p + 1, FILL, value);
    low  = real'(LATENCY_TARGET - LATENCY_BAND) / ratio_of(p) - 1.0;
    high = real'(LATENCY_TARGET + LATENCY_BAND) / ratio_of(p) + 1.0;
    if (real'(value[10:0]) < low || real'(value[10:0]) > high)
      fail($sformatf("%s: partition %0d fill %0d outside %0.1f to %0.1f", what, p, value[10:0],
                     low, high));
  endtask

  // ====================================================================
  // One burst or pause
  // ====================================================================

  typedef struct {
    bit  held;
    int  cycles;
    int  fell_after;
    real blocks;
    real start_fill;
    real fill_low;
    real fill_high;
    int  end_fill;
  } outcome_t;

  // Drives a burst (2 blocks every cycle) or a pause (none) of the given
  // length on one instance and follows it until the schedule has caught
  // up. The fill at the end is estimated from the fill before, the blocks
  // sent and the output rate with the trim anywhere within its limit, and
  // read from FILL as soon as the ring allows.
  task automatic disturb(input int p, input bit pause, input int cycles, output outcome_t result);
    logic [31:0] value;
    int          falls;
    int          waited;
    longint      start;
    longint      start_cycle;
    longint      history [16];

    reg_read(p + 1, FILL, value);
    result.start_fill = real'(value[10:0]);
    result.cycles     = cycles;
    result.fell_after = -1;
    result.end_fill   = -1;
    falls       = u_scoreboard.falls;
    start       = feeds[p].expected.pushed;
    start_cycle = u_scoreboard.cycle;

    if (pause)
      feeds[p].pacer.pause_left = cycles;
    else
      feeds[p].pacer.burst_left = cycles;
    waited = 0;
    while (u_scoreboard.falls == falls && waited < cycles) begin
      history[waited % 16] = feeds[p].expected.pushed;
      @(posedge clk);
      waited++;
    end

    // The burst ends at a fall, so that the catch-up idle comes while the
    // partition waits for a multiframe start
    if (u_scoreboard.falls != falls) begin
      result.fell_after = int'(u_scoreboard.fall_cycle - start_cycle);
      feeds[p].pacer.pause_left = 0;
      feeds[p].pacer.burst_left = 0;
      feeds[p].expected.discard_until(history[(waited + 1) % 16]);
    end

    result.blocks    = pause ? input_rate(p) * waited
                             : real'(feeds[p].expected.pushed - start) - input_rate(p) * waited;
    result.fill_low  = result.start_fill + real'(feeds[p].expected.pushed - start) -
                       (5.0 / 3.0 + TRIM_LIMIT) / ratio_of(p) * waited;
    result.fill_high = result.start_fill + real'(feeds[p].expected.pushed - start) -
                       (5.0 / 3.0 - TRIM_LIMIT) / ratio_of(p) * waited;

    if (result.fell_after < 0) begin
      reg_read(p + 1, FILL, value);
      result.end_fill = int'(value[10:0]);
    end

    // A breach can trail the end by the pipeline and the three cycles of
    // the read side
    waited = 0;
    while ((waited < 64 || !caught_up(p)) && waited < 20000) begin
      if (u_scoreboard.falls != falls && result.fell_after < 0) begin
        result.fell_after = int'(u_scoreboard.fall_cycle - start_cycle);
        feeds[p].expected.discard_until(feeds[p].expected.pushed);
      end
      @(posedge clk);
      waited++;
    end
    if (!caught_up(p))
      fail($sformatf("partition %0d: schedule not caught up %0d cycles after the %s", p, waited,
                     pause ? "pause" : "burst"));
    result.held = u_scoreboard.falls == falls;
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // A burst at each k whose excess the deep buffer absorbs and the base
  // buffer does not. Alignment, order and data must hold through it, and
  // the fill must have passed the base's high limit.
  task automatic run_case();
    outcome_t    result;
    logic [31:0] breaches;
    logic [31:0] value;
    string       what;
    int          p;
    int          falls;

    foreach (CASE_INSTANCES[i]) begin
      p    = CASE_INSTANCES[i];
      what = $sformatf("burst at k = %0d", slots_of(p));
      reg_read(p + 1, BREACH, breaches);
      falls = u_scoreboard.falls;
      disturb(p, 1'b0, case_burst(p), result);
      $display("  %s: %0d cycles, %0.1f blocks above the schedule, fill %0.0f before, %0.1f to %0.1f at the end, FILL %0d after it",
               what, result.cycles, result.blocks, result.start_fill, result.fill_low,
               result.fill_high, result.end_fill);

      if (!result.held) begin
        fail($sformatf("%s: group fell after %0d of %0d cycles, fill estimated %0.1f to %0.1f",
                       what, result.fell_after, result.cycles, result.fill_low, result.fill_high));
        reg_read(p + 1, BREACH, value);
        if (value != breaches)
          fail($sformatf("%s: buffer breach, BREACH %0d after %0d", what, value, breaches));
        wait_aligned(50000, $sformatf("%s, after the fall", what));
        wait_blocks(3000, $sformatf("%s, after the fall", what));
        continue;
      end

      if (result.fill_low <= real'(BASE_HIGH) || result.end_fill <= BASE_HIGH)
        fail($sformatf("%s: fill reached only %0.1f to %0.1f, FILL %0d after it, not past %0d", what,
                       result.fill_low, result.fill_high, result.end_fill, BASE_HIGH));
      if (result.fill_high >= real'(DEEP_HIGH))
        fail($sformatf("%s: fill estimated up to %0.1f, past %0d", what, result.fill_high,
                       DEEP_HIGH));
      wait_blocks(3000, what);
      if (dmx_aligned !== 1'b1 || u_scoreboard.falls != falls)
        fail($sformatf("%s: group fell after the burst", what));
      reg_read(p + 1, BREACH, value);
      if (value != breaches)
        fail($sformatf("%s: BREACH %0d after %0d", what, value, breaches));
      check_locked(p, what);
      check_fill(p, what);
    end
  endtask

  // One burst or pause of a given length, with its outcome printed for
  // the headroom search
  task automatic run_probe(input int p, input bit pause, input int cycles);
    outcome_t    result;
    logic [31:0] breaches;
    logic [31:0] value;

    reg_read(p + 1, BREACH, breaches);
    disturb(p, pause, cycles, result);
    reg_read(p + 1, BREACH, value);
    if (result.held && value != breaches)
      fail($sformatf("probe: BREACH %0d after %0d with the group aligned", value, breaches));
    if (!result.held && value == breaches)
      fail("probe: the group fell without a buffer breach");
    $write("PROBE kind=%s slots=%0d cycles=%0d blocks=%0.1f start_fill=%0.0f ",
           pause ? "pause" : "burst", slots_of(p), cycles, result.blocks, result.start_fill);
    $write("fill_low=%0.1f fill_high=%0.1f end_fill=%0d fell_after=%0d result=%s ",
           result.fill_low, result.fill_high, result.end_fill, result.fell_after,
           result.held ? "held" : "breached");
    $display("depth=%0d low_limit=%0d high_limit=%0d target_fill=%0.3f ratio=%0.5f input_rate=%0.5f",
             BUFFER_DEPTH, FILL_LOW, FILL_HIGH, target_fill(RUN_SPACING, slots_of(p)), ratio_of(p),
             input_rate(p));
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
    string run;
    string kind;
    int    instance_index;
    int    cycles;

    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    if (!$value$plusargs("run=%s", run))
      run = "case";
    $display("run %s, buffer depth %0d", run, BUFFER_DEPTH);

    for (int p = 0; p < 4; p++)
      feeds[p] = new(p, 1);
    #2.0;
    reset_all();
    bring_up();
    wait_aligned(50000, "bring-up");
    wait_blocks(3000, "bring-up");

    case (run)
      "case": begin
        run_case();
      end
      "probe": begin
        if (!$value$plusargs("kind=%s", kind) || (kind != "burst" && kind != "pause") ||
            !$value$plusargs("instance=%d", instance_index) || !(instance_index inside {[0:3]}) ||
            !$value$plusargs("cycles=%d", cycles) || cycles < 0)
          fail("probe: +kind=burst|pause, +instance=0..3 and +cycles=N are needed");
        else
          run_probe(instance_index, kind == "pause", cycles);
      end
      default: fail($sformatf("unknown run %s", run));
    endcase
    finish_bench();
  end

  initial begin
    #1.0;
    #(200.0 * 1000.0);
    fail("watchdog: run still going at 200 us");
    finish_bench();
  end

endmodule
