// ----------------------------------------------------------------------
// fxr_locator_tb.sv    Multiframe lock with lost SF bits
// ----------------------------------------------------------------------

module fxr_locator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Partition registers
  localparam int SPACING   = 'h2;
  localparam int MASK_A    = 'h3;
  localparam int MASK_B    = 'h4;
  localparam int STATUS    = 'h5;
  localparam int LOCK_LOSS = 'h8;

  // Top registers
  localparam int TOP_REALIGN = 'h4;

  // Partition STATUS bits
  localparam int FRAME_LOCK  = 0;
  localparam int MF_LOCK     = 1;
  localparam int OUT_LOCKED  = 2;
  localparam int RATIO_READY = 9;
  localparam int CENTRE_FAIL = 11;

  // Every instance at k = 20 and a spacing of 1: 21 blocks an overhead
  // period, 5,376 a multiframe
  localparam int RUN_SPACING = 1;
  localparam int SKEWS [4]   = '{20, 0, 35, 10};

  // Instance that loses SF at three multiframe starts in lock
  localparam int LOCKED_INSTANCE = 2;

  // After a core reset the streams start two frames before a multiframe,
  // so that each locator has found frame 31 (SF = 1, OMF = 1) before the
  // first start. One run loses SF at the first two starts, before the
  // index is synchronized, the other at the second and third, after it.
  localparam int RESTART_OVERHEAD = 240;
  localparam int RESTART_INSTANCE = 1;

  // A STATUS read samples up to about eight overhead periods after it is
  // issued, so the windows keep three frames clear of each lock change.
  localparam int WINDOW_MARGIN = 24;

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
  // Multiframe start monitors
  // ====================================================================

  string  phase;
  bit     reset_seen;
  longint partition_starts [4];
  longint group_starts;

  function automatic bit true_start(input logic [65:0] block, input int instance_index);
    return starts_multiframe(block) && block[63:60] === 4'(instance_index);
  endfunction

  // Partition outputs: a start flag only on a true multiframe start, and
  // every true start that leaves in lock flagged
  always @(posedge clk) begin
    logic [65:0] block;
    logic        flag;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        for (int lane = 0; lane < 2; lane++) begin
          block = dut.recon_block[p][lane * 66 +: 66];
          flag  = dut.recon_mf_start[p][lane];
          if (flag === 1'b1) begin
            partition_starts[p]++;
            if (!true_start(block, p) || lane >= int'(dut.recon_count[p]))
              fail($sformatf("%s: partition %0d lane %0d (count %0d) marks %s as a multiframe start",
                             phase, p, lane, dut.recon_count[p], describe(block)));
          end else if (flag !== 1'b0) begin
            fail($sformatf("%s: partition %0d lane %0d start flag unknown", phase, p, lane));
          end else if (dut.recon_locked[p] === 1'b1 && lane < int'(dut.recon_count[p]) &&
                       true_start(block, p)) begin
            fail($sformatf("%s: partition %0d lane %0d sends %s in lock without the start flag",
                           phase, p, lane, describe(block)));
          end
        end
      end
    end
  end

  // Demux side: every flagged lane carries a true start in all four
  // instances, and no lane carries one unflagged
  always @(posedge clk) begin
    logic [65:0] block;
    int          starts;
    if (dmx_aligned === 1'b1) begin
      for (int lane = 0; lane < int'(dmx_count); lane++) begin
        starts = 0;
        for (int i = 0; i < 4; i++) begin
          block = dmx_block[i * 132 + lane * 66 +: 66];
          if (true_start(block, i))
            starts++;
          else if (dmx_mf_start[lane] === 1'b1)
            fail($sformatf("%s: demux lane %0d flagged with %s in instance %0d", phase, lane,
                           describe(block), i));
        end
        if (dmx_mf_start[lane] === 1'b1)
          group_starts++;
        else if (starts != 0)
          fail($sformatf("%s: demux lane %0d carries %0d multiframe starts without the flag",
                         phase, lane, starts));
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

  task automatic wait_aligned(input int timeout);
    int waited;
    waited = 0;
    while (!(dmx_aligned === 1'b1 && u_scoreboard.all_synced()) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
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

  // Two more multiframe starts pass the demux in one alignment
  task automatic wait_group_starts();
    longint first;
    int     falls;
    int     waited;
    first  = group_starts;
    falls  = u_scoreboard.falls;
    waited = 0;
    while (group_starts < first + 2 && u_scoreboard.falls == falls && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    if (group_starts < first + 2)
      fail($sformatf("%s: %0d multiframe starts at the demux in %0d cycles, %0d falls", phase,
                     group_starts - first, waited, u_scoreboard.falls - falls));
  endtask

  // Until the stream of one instance has sent a given overhead block
  task automatic wait_overhead(input int p, input longint count);
    int waited;
    waited = 0;
    while (feeds[p].stream.overheads <= count && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (feeds[p].stream.overheads <= count)
      fail($sformatf("%s: instance %0d never sent overhead %0d", phase, p, count));
  endtask

  // ====================================================================
  // Status checks
  // ====================================================================

  task automatic check_locked(input int p);
    logic [31:0] value;
    reg_read(p + 1, STATUS, value);
    if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1 || value[OUT_LOCKED] !== 1'b1 ||
        value[RATIO_READY] !== 1'b1 || value[CENTRE_FAIL] !== 1'b0)
      fail($sformatf("%s: partition %0d STATUS %h", phase, p, value));
  endtask

  // Reads STATUS of one partition until its stream reaches window_end.
  // Every read must show frame lock without multiframe lock. Multiframe
  // lock must then hold a frame after lock_at.
  task automatic watch_mf_lock(input int p, input longint window_end, input longint lock_at);
    logic [31:0] value;
    int          reads;
    int          locked_reads;

    reads        = 0;
    locked_reads = 0;
    while (feeds[p].stream.overheads < window_end) begin
      reg_read(p + 1, STATUS, value);
      reads++;
      if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b0) begin
        if (locked_reads == 0)
          fail($sformatf("%s: partition %0d STATUS %h near overhead %0d, while SF is missing",
                         phase, p, value, feeds[p].stream.overheads));
        locked_reads++;
      end
    end
    if (reads < 8)
      fail($sformatf("%s: partition %0d STATUS read only %0d times before overhead %0d", phase,
                     p, reads, window_end));
    $display("  partition %0d: %0d STATUS reads before overhead %0d, %0d with multiframe lock",
             p, reads, window_end, locked_reads);

    wait_overhead(p, lock_at + OH_PER_FRAME);
    reg_read(p + 1, STATUS, value);
    if (value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1)
      fail($sformatf("%s: partition %0d STATUS %h a frame after overhead %0d", phase, p, value,
                     lock_at));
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

  task automatic start_feeds(input longint first_overhead);
    int longest;
    longest = 0;
    for (int p = 0; p < 4; p++) begin
      feeds[p].setup(RUN_SPACING, 20'h0, 20'h0, first_overhead);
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
  // Lost SF in lock
  // ====================================================================

  // SF is cleared at three multiframe starts in a row on one instance of
  // the aligned group. The first miss keeps multiframe lock, the second
  // ends it with one count in LOCK_LOSS and the group falls. Lock comes
  // back only at the second start after SF returns, and the group then
  // aligns again on true starts.
  task automatic run_lost_in_lock();
    int          p;
    longint      first;
    longint      lock_at;
    logic [31:0] losses [4];
    logic [31:0] realigns;
    int          falls;

    phase = "lost in lock";
    p     = LOCKED_INSTANCE;
    for (int i = 0; i < 4; i++)
      reg_read(i + 1, LOCK_LOSS, losses[i]);
    reg_read(0, TOP_REALIGN, realigns);
    falls = u_scoreboard.falls;

    first = (feeds[p].stream.overheads + OH_PER_MULTIFRAME - 1) / OH_PER_MULTIFRAME *
            OH_PER_MULTIFRAME;
    feeds[p].stream.clear_sf(8'b111);
    $display("%s: instance %0d without SF at overheads %0d, %0d and %0d", phase, p, first,
             first + OH_PER_MULTIFRAME, first + 2 * OH_PER_MULTIFRAME);

    wait_overhead(p, first + OH_PER_MULTIFRAME / 2);
    if (u_scoreboard.falls != falls)
      fail($sformatf("%s: group fell at the first start without SF", phase));
    check_locked(p);

    // No multiframe lock from the second lost start until the second
    // start after SF returns
    wait_overhead(p, first + OH_PER_MULTIFRAME + OH_PER_FRAME);
    lock_at = first + 4 * OH_PER_MULTIFRAME;
    watch_mf_lock(p, lock_at - WINDOW_MARGIN, lock_at);
    if (u_scoreboard.falls == falls)
      fail($sformatf("%s: group held through the loss of multiframe lock", phase));

    wait_aligned(50000);
    wait_blocks(3000);
    wait_group_starts();
    for (int i = 0; i < 4; i++) begin
      reg_expect(i + 1, LOCK_LOSS, losses[i] + (i == p ? 1 : 0), "LOCK_LOSS");
      check_locked(i);
    end
    reg_expect(0, TOP_REALIGN, realigns + 1, "REALIGN");
    if (u_scoreboard.falls != falls + 1)
      fail($sformatf("%s: group fell %0d times", phase, u_scoreboard.falls - falls));
  endtask

  // ====================================================================
  // Lost SF while multiframe lock is acquired
  // ====================================================================

  // After a core reset every partition finds frame lock before the first
  // multiframe start, and one instance loses SF at two starts in a row.
  // It takes multiframe lock only at the second start after SF returns,
  // so nothing counts in LOCK_LOSS or REALIGN.
  task automatic run_lost_in_acquisition(input string name, input logic [7:0] pattern);
    int     p;
    longint first;
    longint lock_at;
    int     last;

    phase = name;
    p     = RESTART_INSTANCE;
    stop_feeds();
    pulse_reset(1'b0, 30.0);
    u_ring.wait_cycles(16);
    configure_partitions();
    for (int i = 1; i <= 4; i++)
      reg_expect(i, LOCK_LOSS, '0, "LOCK_LOSS after reset");

    // Lock is due one multiframe after the first start with SF again
    first = (RESTART_OVERHEAD + OH_PER_MULTIFRAME - 1) / OH_PER_MULTIFRAME * OH_PER_MULTIFRAME;
    last  = 0;
    for (int b = 0; b < 8; b++)
      if (pattern[b])
        last = b;
    lock_at = first + (last + 2) * OH_PER_MULTIFRAME;
    $display("%s: instance %0d without SF at starts %b from overhead %0d, lock due at %0d",
             phase, p, pattern, first, lock_at);

    start_feeds(RESTART_OVERHEAD);
    feeds[p].stream.clear_sf(pattern);
    wait_overhead(p, RESTART_OVERHEAD + OH_PER_FRAME);
    watch_mf_lock(p, lock_at - WINDOW_MARGIN, lock_at);

    wait_aligned(50000);
    wait_blocks(3000);
    wait_group_starts();
    for (int i = 0; i < 4; i++) begin
      reg_expect(i + 1, LOCK_LOSS, '0, "LOCK_LOSS");
      check_locked(i);
    end
    reg_expect(0, TOP_REALIGN, '0, "REALIGN");
  endtask

  // ====================================================================
  // Run control
  // ====================================================================

  task automatic finish_bench();
    u_ring.report();
    $display("multiframe starts flagged: partitions %0d %0d %0d %0d, demux lanes %0d",
             partition_starts[0], partition_starts[1], partition_starts[2], partition_starts[3],
             group_starts);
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
    rst_n            = 1'b1;
    ring_rst_n       = 1'b1;
    phase            = "bring-up";
    reset_seen       = 1'b0;
    partition_starts = '{default: 0};
    group_starts     = 0;

    if (self_test() != 0)
      fail("reference model self-test");
    for (int p = 0; p < 4; p++)
      feeds[p] = new(p, 1);

    #2.0;
    pulse_reset(1'b1, 60.0);
    u_ring.wait_cycles(3);
    u_ring.enumerate(3);
    configure_partitions();
    start_feeds(252);
    wait_aligned(50000);
    wait_blocks(3000);
    wait_group_starts();
    for (int p = 0; p < 4; p++)
      check_locked(p);

    run_lost_in_lock();
    run_lost_in_acquisition("lost before index sync", 8'b011);
    run_lost_in_acquisition("lost after index sync", 8'b110);
    finish_bench();
  end

  initial begin
    #1.0;
    #(200.0 * 1000.0);
    fail("watchdog: run still going at 200 us");
    finish_bench();
  end

endmodule
