// ----------------------------------------------------------------------
// fxr_mf_next_tb.sv    Multiframe start predictor read over the ring
// ----------------------------------------------------------------------

module fxr_mf_next_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Partition registers
  localparam int SPACING = 'h2;
  localparam int MASK_A  = 'h3;
  localparam int MASK_B  = 'h4;
  localparam int STATUS  = 'h5;

  // Partition STATUS bits
  localparam int FRAME_LOCK = 0;
  localparam int MF_LOCK    = 1;
  localparam int OUT_LOCKED = 2;
  localparam int MF_NEXT    = 7;

  // Feed start per instance in clk cycles, so that instance 2 is last
  localparam int SKEWS [4] = '{20, 0, 35, 10};

  // Width of the band of read phases that may return MF_NEXT = 1, in clk
  // cycles. The flag is 1 in one cycle. The ring header edge falls
  // anywhere within a clk period, so the cycle that a read samples,
  // counted from the header, takes two adjacent values. The delay from a
  // partition's flag to the start on dmx_mf_start is fixed but for the
  // phase jitter, which the deskew budget bounds by 8 blocks, or 5 cycles
  // at five blocks every three cycles.
  localparam int FLAG_CYCLES   = 1;
  localparam int SAMPLE_SPREAD = 1;
  localparam int JITTER_CYCLES = 5;
  localparam int WIDTH_LIMIT   = FLAG_CYCLES + SAMPLE_SPREAD + JITTER_CYCLES;

  // Sweep goals
  localparam int MIN_HITS    = 8;
  localparam int MIN_SAMPLES = 3;
  localparam int NEAR_MARGIN = 16;

  // Ring timing in ring_clk cycles. A new read goes out no sooner than
  // READ_GAP cycles after the last header, so that the stop, which is
  // free again at most 14 cycles after a header, never answers BUSY.
  localparam int READ_GAP      = 15;
  localparam int FILLER_SPREAD = 4;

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

  initial begin
    clk = 1'b0;
    forever #(1.06667 / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Port monitors
  // ====================================================================

  string  phase;
  longint cycle;
  longint ring_cycle;
  real    clk_time;
  real    clk_period;
  real    ring_time;

  // Multiframe starts on dmx_mf_start
  longint starts [$];
  int     lane_starts [2];
  bit     watching;
  bit     unaligned_seen;

  // STATUS read headers of the swept partition at the stop's input
  int     read_target;
  int     headers;
  longint header_cycle;
  longint header_ring;

  // Reads whose nearest multiframe start is not yet known
  typedef struct {
    longint header;
    bit     hit;
  } read_t;

  read_t  pending [$];

  // Reads and hits by phase, in clk cycles from the nearest start
  int     reads_at [int];
  int     hits_at  [int];
  int     reads_total;
  int     hits_total;

  function automatic void count_read(longint header, bit hit, longint earlier, longint later);
    int phase_now;
    if (earlier >= 0 && header - earlier < later - header)
      phase_now = int'(header - earlier);
    else
      phase_now = int'(header - later);
    if (!reads_at.exists(phase_now)) begin
      reads_at[phase_now] = 0;
      hits_at[phase_now]  = 0;
    end
    reads_at[phase_now]++;
    reads_total++;
    if (hit) begin
      hits_at[phase_now]++;
      hits_total++;
    end
  endfunction

  always @(posedge clk) begin
    longint earlier;
    cycle++;
    if (clk_time > 0.0)
      clk_period = $realtime - clk_time;
    clk_time = $realtime;

    if (watching && dmx_aligned !== 1'b1 && !unaligned_seen) begin
      fail($sformatf("%s: group left alignment", phase));
      unaligned_seen = 1'b1;
    end

    if (dmx_aligned === 1'b1 && dmx_mf_start !== 2'b00) begin
      earlier = starts.size() > 0 ? starts[$] : -1;
      starts.push_back(cycle);
      if (watching)
        lane_starts[dmx_mf_start[0] === 1'b1 ? 0 : 1]++;
      if (starts.size() > 64)
        void'(starts.pop_front());
      while (pending.size() > 0 && pending[0].header <= cycle) begin
        count_read(pending[0].header, pending[0].hit, earlier, cycle);
        void'(pending.pop_front());
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_time = $realtime;
    if (ring_in_valid === 1'b1 && ring_in_sop === 1'b1 && ring_in_data[31:30] === OP_READ &&
        int'(ring_in_data[10:8]) == read_target && ring_in_data[7:0] === 8'(STATUS)) begin
      headers++;
      header_cycle = cycle;
      header_ring  = ring_cycle;
    end
  end

  // ====================================================================
  // Register access and waits
  // ====================================================================

  task automatic reg_write(input int target, input int address, input logic [31:0] data);
    logic [31:0] ignored;
    u_ring.transact(1'b1, target, address, data, ignored);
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

  // Returns just after the ring edge ring_count, or at once when that has
  // passed. The delay comes first because a caller that resumed at a ring
  // edge may not yet see the count of that edge.
  task automatic wait_ring(input longint ring_count);
    #1.0;
    while (ring_cycle < ring_count) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  // Mean of the recent multiframe periods in clk cycles
  function automatic real mean_period();
    int count;
    count = starts.size() - 1 > 8 ? 8 : starts.size() - 1;
    return real'(starts[$] - starts[$ - count]) / real'(count);
  endfunction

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

  task automatic start_feeds(input int spacing);
    int longest;
    longest = 0;
    for (int p = 0; p < 4; p++) begin
      feeds[p].setup(spacing, 20'h0, 20'h0, 252);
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
  // Phase sweep
  // ====================================================================

  int lead;
  int band_first;
  int band_last;

  // One STATUS read of the swept partition, with its header recorded
  task automatic status_read();
    int          status;
    logic [31:0] value;
    int          seen;
    longint      called;
    seen   = headers;
    called = ring_cycle;
    u_ring.command(1'b0, read_target, STATUS, '0, status, value);
    if (headers != seen + 1) begin
      fail($sformatf("%s: %0d read headers seen at the stop for one read", phase, headers - seen));
      return;
    end
    lead = int'(header_ring - called);
    if (status != int'(STATUS_OK)) begin
      fail($sformatf("%s: STATUS read answered with status %0d", phase, status));
      return;
    end
    if ($isunknown(value) || value[FRAME_LOCK] !== 1'b1 || value[MF_LOCK] !== 1'b1 ||
        value[OUT_LOCKED] !== 1'b1)
      fail($sformatf("%s: partition %0d STATUS %h without lock", phase, read_target - 1, value));
    pending.push_back('{header: header_cycle, hit: value[MF_NEXT] === 1'b1});
  endtask

  function automatic int samples(int phase_now);
    return reads_at.exists(phase_now) ? reads_at[phase_now] : 0;
  endfunction

  // Band from the first to the last phase with a hit
  function automatic void find_band();
    band_first = 1 << 30;
    band_last  = -(1 << 30);
    foreach (hits_at[p]) begin
      if (hits_at[p] > 0 && p < band_first)
        band_first = p;
      if (hits_at[p] > 0 && p > band_last)
        band_last = p;
    end
  endfunction

  // Phases that must be sampled: the window and the band's neighbourhood
  function automatic void near_range(input int window_first, input int window_last,
                                     output int first, output int last);
    first = window_first;
    last  = window_last;
    find_band();
    if (band_last >= band_first) begin
      if (band_first - NEAR_MARGIN < first)
        first = band_first - NEAR_MARGIN;
      if (band_last + NEAR_MARGIN > last)
        last = band_last + NEAR_MARGIN;
    end
  endfunction

  // Phases still wanted: first the near range up to MIN_SAMPLES each,
  // then the band until MIN_HITS reads have hit. None once both are met.
  function automatic bit wanted_range(input int window_first, input int window_last,
                                      output int first, output int last);
    near_range(window_first, window_last, first, last);
    for (int p = first; p <= last; p++)
      if (samples(p) < MIN_SAMPLES)
        return 1'b1;
    if (hits_total >= MIN_HITS)
      return 1'b0;
    if (band_last >= band_first) begin
      first = band_first;
      last  = band_last;
    end
    return 1'b1;
  endfunction

  // Clk cycle count that the stop's ring edge edge_count will see
  function automatic longint cycle_at_ring(longint edge_count);
    real edge_time;
    edge_time = ring_time + 10.0 * real'(edge_count - ring_cycle);
    return cycle + longint'($floor((edge_time - clk_time) / clk_period));
  endfunction

  // Ring edge for the aimed read's header: of the edges that fall within
  // the wanted phases of the coming multiframe, the one whose phase has
  // the fewest reads
  function automatic longint plan_aim(input int first, input int last, input longint earliest);
    real    period;
    real    start;
    longint chosen;
    int     least;
    int     ties;
    int     phase_now;
    period = mean_period();
    start  = real'(starts[$]);
    while (real'(cycle_at_ring(earliest)) > start + real'(last))
      start += period;
    chosen = -1;
    least  = 1 << 30;
    ties   = 0;
    for (longint n = earliest; cycle_at_ring(n) <= longint'(start) + last; n++) begin
      phase_now = int'(cycle_at_ring(n) - longint'(start));
      if (phase_now < first)
        continue;
      if (samples(phase_now) < least) begin
        least  = samples(phase_now);
        chosen = n;
        ties   = 1;
      end else if (samples(phase_now) == least) begin
        ties++;
        if ($urandom_range(ties - 1) == 0)
          chosen = n;
      end
    end
    return chosen;
  endfunction

  // Reads of one partition's STATUS, one in each multiframe aimed at the
  // wanted phases and the others at phases that the idle gaps spread
  task automatic run_sweep(input string name, input int spacing, input int partition,
                           input int window_first, input int window_last,
                           input int multiframes);
    int     falls;
    longint aim;
    int     aims;
    int     aims_missed;
    int     gap;
    longint sweep_start;
    longint sweep_cycles;
    longint multiframe_cycles;
    int     swept;
    int     first;
    int     last;
    int     covered;
    int     least;
    int     mode;
    int     most;
    int     far_hits;
    int     far_phases;
    string  band_text;
    string  far_text;
    int     width;
    real    flag_cycles;
    int     half_period;
    int     read_phases;

    phase             = name;
    read_target       = partition + 1;
    multiframe_cycles = multiframe_blocks(spacing) * 3 / 5;
    reads_at.delete();
    hits_at.delete();
    pending.delete();
    starts.delete();
    reads_total    = 0;
    hits_total     = 0;
    lane_starts    = '{0, 0};
    unaligned_seen = 1'b0;

    // Bring-up at k = 20
    stop_feeds();
    pulse_reset(1'b1, 60.0);
    u_ring.wait_cycles(3);
    u_ring.enumerate(3);
    for (int p = 0; p < 4; p++) begin
      reg_write(p + 1, SPACING, spacing);
      reg_write(p + 1, MASK_A, 32'h0);
      reg_write(p + 1, MASK_B, 32'h0);
    end
    start_feeds(spacing);
    wait_aligned(60000);
    while (starts.size() < 3)
      @(posedge clk);

    falls        = u_scoreboard.falls;
    watching     = 1'b1;
    sweep_start  = starts[$];
    sweep_cycles = longint'(multiframes) * multiframe_cycles;
    lead         = 2;
    aim          = -1;
    aims         = 0;
    aims_missed  = 0;
    header_ring  = ring_cycle - READ_GAP;
    wait_ring(ring_cycle + 1);

    while (cycle - sweep_start < sweep_cycles) begin
      if (aim < 0) begin
        if (!wanted_range(window_first, window_last, first, last))
          break;
        aim = plan_aim(first, last, ring_cycle + lead + 1 > header_ring + READ_GAP ?
                                    ring_cycle + lead + 1 : header_ring + READ_GAP);
      end

      // Filler reads while one still leaves room for the aimed read, or
      // while the coming multiframe has no edge at a wanted phase
      gap = $urandom_range(FILLER_SPREAD - 1);
      if (aim < 0 || ring_cycle + gap + lead + READ_GAP <= aim) begin
        wait_ring(ring_cycle + gap);
        status_read();
      end else begin
        wait_ring(aim - lead);
        status_read();
        aims++;
        if (header_ring != aim)
          aims_missed++;
        aim = -1;
      end
      wait_ring(header_ring + READ_GAP - lead);
    end

    // Last reads resolved at the next start
    while (pending.size() > 0 && cycle < pending[$].header + 2 * multiframe_cycles)
      @(posedge clk);
    watching = 1'b0;
    swept    = int'(real'(starts[$] - sweep_start) / mean_period() + 0.5);

    // ------------------------------------------------------------------
    // Band, coverage and far hits
    // ------------------------------------------------------------------

    if (pending.size() > 0)
      fail($sformatf("%s: %0d reads with no multiframe start after them", phase, pending.size()));
    if (u_scoreboard.falls != falls || dmx_aligned !== 1'b1)
      fail($sformatf("%s: group fell %0d times during the sweep", phase, u_scoreboard.falls - falls));
    if (aims_missed > 0)
      fail($sformatf("%s: %0d of %0d aimed reads missed their ring edge", phase, aims_missed, aims));

    find_band();
    width = band_last - band_first + 1;
    if (hits_total < MIN_HITS)
      fail($sformatf("%s: %0d reads returned MF_NEXT = 1, expected at least %0d", phase,
                     hits_total, MIN_HITS));
    else if (width > WIDTH_LIMIT)
      fail($sformatf("%s: MF_NEXT read as 1 at phases %0d to %0d, %0d cycles wide, limit %0d",
                     phase, band_first, band_last, width, WIDTH_LIMIT));

    // Hits further from the most frequent hit phase than the band allows
    mode = 0;
    most = 0;
    foreach (hits_at[p]) begin
      if (hits_at[p] > most) begin
        most = hits_at[p];
        mode = p;
      end
    end
    far_hits   = 0;
    far_phases = 0;
    far_text   = "";
    foreach (hits_at[p]) begin
      if (hits_at[p] > 0 && (p < mode - (WIDTH_LIMIT - 1) || p > mode + (WIDTH_LIMIT - 1))) begin
        far_hits += hits_at[p];
        far_phases++;
        if (far_phases <= 8)
          far_text = $sformatf("%s %0d (%0d of %0d)", far_text, p, hits_at[p], reads_at[p]);
        else if (far_phases == 9)
          far_text = {far_text, " ..."};
      end
    end
    if (far_hits > 0)
      fail($sformatf("%s: %0d reads returned MF_NEXT = 1 more than %0d cycles from phase %0d:%s",
                     phase, far_hits, WIDTH_LIMIT - 1, mode, far_text));

    near_range(window_first, window_last, first, last);
    covered = 0;
    least   = 1 << 30;
    for (int p = first; p <= last; p++) begin
      if (samples(p) >= MIN_SAMPLES)
        covered++;
      if (samples(p) < least)
        least = samples(p);
    end
    if (covered < last - first + 1)
      fail($sformatf("%s: %0d of the phases %0d to %0d sampled fewer than %0d times", phase,
                     last - first + 1 - covered, first, last, MIN_SAMPLES));

    // Figures for the record only. The hit fractions summed over the
    // phases estimate the flag's cycles per start.
    flag_cycles = 0.0;
    foreach (hits_at[p]) begin
      if (hits_at[p] > 0) begin
        flag_cycles += real'(hits_at[p]) / real'(reads_at[p]);
        $display("%s: phase %4d  %3d of %3d reads hit", phase, p, hits_at[p], reads_at[p]);
      end
    end
    half_period = int'(mean_period() / 2.0);
    read_phases = 0;
    for (int p = -half_period; p < half_period; p++)
      if (samples(p) > 0)
        read_phases++;
    $display("%s: %0d of the %0d phases of a multiframe read, starts on lane 0 %0d and lane 1 %0d, about %0.2f flag cycles a start",
             phase, read_phases, 2 * half_period, lane_starts[0], lane_starts[1], flag_cycles);

    band_text = hits_total > 0 ? $sformatf("band %0d to %0d (width %0d, limit %0d)", band_first,
                                           band_last, width, WIDTH_LIMIT) : "no band";
    $display("run %s  partition %0d, spacing %0d: %0d hits in %0d reads (%0d aimed) over %0d multiframes, %s, phases %0d to %0d sampled %0d times or more, %0d far hits",
             name, partition, spacing, hits_total, reads_total, aims, swept, band_text, first,
             last, least, far_hits);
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
    rst_n          = 1'b1;
    ring_rst_n     = 1'b1;
    phase          = "bring-up";
    cycle          = 0;
    ring_cycle     = 0;
    watching       = 1'b0;
    unaligned_seen = 1'b0;
    read_target    = 0;
    headers        = 0;

    if (self_test() != 0)
      fail("reference model self-test");
    for (int p = 0; p < 4; p++)
      feeds[p] = new(p, 1);

    // Instance 2 starts last, so its multiframe start waits least in its
    // deskew slice. Instance 0 starts 15 cycles sooner and its start
    // waits for the others, which adds the phase jitter between
    // instances. At a spacing of 2 only the last round of an overhead
    // period leads to a start.
    #2.0;
    run_sweep("s1", 1, 2, -64, 8, 400);
    run_sweep("s2", 2, 0, -64, 8, 400);
    finish_bench();
  end

  initial begin
    #1.0;
    #(6000.0 * 1000.0);
    fail("watchdog: run still going at 6 ms");
    finish_bench();
  end

endmodule
