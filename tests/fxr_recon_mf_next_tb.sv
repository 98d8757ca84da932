// ----------------------------------------------------------------------
// fxr_recon_mf_next_tb.sv    Multiframe start flag read every cycle
// ----------------------------------------------------------------------

module fxr_recon_mf_next_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Registers
  localparam int CTRL    = 'h1;
  localparam int SPACING = 'h2;
  localparam int MASK_A  = 'h3;
  localparam int STATUS  = 'h5;

  localparam logic [31:0] RECENTRE = 32'h0000_0004;

  // STATUS bits
  localparam int MF_NEXT = 7;

  // Run settings, in clk cycles where timed
  localparam int     RESET_CYCLES   = 32;
  localparam longint FIRST_OVERHEAD = 253;
  localparam int     CHECKED_STARTS = 5;
  localparam int     TAIL_CYCLES    = 16;
  localparam int     GUARD          = 8;
  localparam int     IDLE_MARGIN    = 8;
  localparam int     LOCK_LIMIT     = 8;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic [131:0] dmp_block;
  logic [1:0]   dmp_count;
  logic [23:0]  dmp_rate;
  logic         dmp_rate_valid;
  logic [131:0] out_block;
  logic [1:0]   out_count;
  logic [1:0]   out_mf_start;
  logic         out_locked;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   scan_out;

  fxr_recon dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dmp_block      (dmp_block),
    .dmp_count      (dmp_count),
    .dmp_rate       (dmp_rate),
    .dmp_rate_valid (dmp_rate_valid),
    .out_block      (out_block),
    .out_count      (out_count),
    .out_mf_start   (out_mf_start),
    .out_locked     (out_locked),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  fxr_demapper #(
    .INDEX (0)
  ) u_demapper (
    .clk        (clk),
    .block      (dmp_block),
    .count      (dmp_count),
    .rate       (dmp_rate),
    .rate_valid (dmp_rate_valid)
  );

  initial begin
    clk = 1'b0;
    forever #(1.06667 / 2.0) clk = ~clk;
  end

  // ====================================================================
  // Register bus
  // ====================================================================

  // A STATUS read goes out in every cycle while polling is set. A write
  // takes the place of one read.
  bit          polling;
  bit          write_pending;
  int          write_address;
  logic [31:0] write_data;
  longint      requests;

  initial begin
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    polling       = 1'b0;
    write_pending = 1'b0;
    requests      = 0;
  end

  always @(negedge clk) begin
    if (write_pending) begin
      reg_req       = 1'b1;
      reg_write     = 1'b1;
      reg_addr      = 8'(write_address);
      reg_wdata     = write_data;
      write_pending = 1'b0;
    end else if (polling) begin
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = 8'(STATUS);
      reg_wdata = '0;
      requests++;
    end else begin
      reg_req   = 1'b0;
      reg_write = 1'b0;
      reg_addr  = '0;
      reg_wdata = '0;
    end
  end

  task automatic write_register(input int address, input logic [31:0] data);
    @(posedge clk);
    write_address = address;
    write_data    = data;
    write_pending = 1'b1;
    while (write_pending)
      @(posedge clk);
    repeat (3)
      @(posedge clk);
  endtask

  // ====================================================================
  // Monitor
  // ====================================================================

  // Every event is stamped with the index of the rising edge at which
  // the bench samples it, so a port value stands for the cycle that
  // ends at that edge. A read is stamped with the edge that takes its
  // request, two edges before the one that sees its acknowledge.
  longint      cycle;
  logic [2:0]  request_history;
  logic [2:0]  status_history;
  int          reset_edges;
  bit          bus_armed;
  int          release_edges;
  bit          was_locked;
  bit          fall_expected;
  longint      positions;
  longint      last_start_position;
  int          stretch_starts;
  int          run_spacing;
  string       run_name;

  longint      reads;
  longint      flag_reads  [$];
  longint      start_edges [$];
  int          start_lanes [$];
  bit          start_entry [$];
  bit          locked_at   [longint];
  bit          read_at     [longint];
  int          lane_zero_total;
  int          lane_one_total;
  logic [1:0]  previous_count;
  int          after_one_lane;
  int          after_one_lane_total;

  initial begin
    cycle                = 0;
    request_history      = '0;
    status_history       = '0;
    reset_edges          = 0;
    bus_armed            = 1'b0;
    release_edges        = 0;
    was_locked           = 1'b0;
    fall_expected        = 1'b0;
    positions            = 0;
    stretch_starts       = 0;
    run_spacing          = SPACING_RESET;
    run_name             = "reset";
    reads                = 0;
    lane_zero_total      = 0;
    lane_one_total       = 0;
    previous_count       = '0;
    after_one_lane       = 0;
    after_one_lane_total = 0;
  end

  always @(posedge clk) begin
    logic [65:0] block;
    bit          entry;
    cycle++;

    // Acknowledge exactly two cycles after each request taken out of reset
    if (bus_armed && reg_ack !== request_history[1])
      fail($sformatf("%s: ack %b two cycles after request %b", run_name, reg_ack,
                     request_history[1]));
    if (bus_armed && reg_ack !== 1'b1 && reg_rdata !== '0)
      fail($sformatf("%s: read data %h without ack", run_name, reg_rdata));
    if (reg_ack === 1'b1 && status_history[1]) begin
      reads++;
      read_at[cycle - 2] = 1'b1;
      if (reg_rdata[MF_NEXT] === 1'b1)
        flag_reads.push_back(cycle - 2);
      else if (reg_rdata[MF_NEXT] !== 1'b0)
        fail($sformatf("%s: STATUS read at cycle %0d returns MF_NEXT %b", run_name, cycle - 2,
                       reg_rdata[MF_NEXT]));
    end
    request_history = {request_history[1:0], reg_req === 1'b1 && rst_n === 1'b1};
    status_history  = {status_history[1:0], reg_req === 1'b1 && rst_n === 1'b1 &&
                       reg_write === 1'b0 && reg_addr === 8'(STATUS)};
    reset_edges     = rst_n === 1'b1 ? 0 : reset_edges + 1;
    bus_armed       = bus_armed || reset_edges >= 3;

    // Output side from the fourth edge after reset
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      was_locked    = 1'b0;
      positions     = 0;
    end else if (release_edges < 3) begin
      release_edges++;
    end else begin
      locked_at[cycle] = out_locked === 1'b1;
      if (out_locked !== 1'b1) begin
        if (out_locked !== 1'b0)
          fail($sformatf("%s: out_locked %b", run_name, out_locked));
        if (out_mf_start !== 2'b00)
          fail($sformatf("%s: out_mf_start %b with out_locked 0 at cycle %0d", run_name,
                         out_mf_start, cycle));
        if (was_locked && !fall_expected)
          fail($sformatf("%s: out_locked fell at cycle %0d", run_name, cycle));
        was_locked = 1'b0;
      end else begin
        entry = !was_locked;
        if (entry) begin
          stretch_starts = 0;
          if (out_mf_start === 2'b00)
            fail($sformatf("%s: out_locked rose at cycle %0d without a multiframe start", run_name,
                           cycle));
        end
        for (int lane = 0; lane < 2; lane++) begin
          block = out_block[lane * 66 +: 66];
          if (out_mf_start[lane] === 1'b1) begin
            if (lane >= int'(out_count))
              fail($sformatf("%s: out_mf_start on empty lane %0d at cycle %0d", run_name, lane,
                             cycle));
            else if (!starts_multiframe(block))
              fail($sformatf("%s: out_mf_start on lane %0d at cycle %0d with %s", run_name, lane,
                             cycle, describe(block)));

            // Whole multiframes of output positions between starts in RUN
            if (!entry && positions + lane - last_start_position != multiframe_blocks(run_spacing))
              fail($sformatf("%s: %0d positions between multiframe starts at cycle %0d",
                             run_name, positions + lane - last_start_position, cycle));
            last_start_position = positions + lane;
            start_edges.push_back(cycle);
            start_lanes.push_back(lane);
            if (lane == 0 && previous_count == 2'd1)
              after_one_lane++;
            start_entry.push_back(entry);
            if (!entry)
              stretch_starts++;
            entry = 1'b0;
          end else if (out_mf_start[lane] !== 1'b0) begin
            fail($sformatf("%s: out_mf_start %b", run_name, out_mf_start));
          end else if (lane < int'(out_count) && starts_multiframe(block)) begin
            fail($sformatf("%s: %s on lane %0d at cycle %0d without out_mf_start", run_name,
                           describe(block), lane, cycle));
          end
        end
        was_locked = 1'b1;
      end
      positions += longint'(out_count);
    end
    previous_count = out_count;
  end

  // ====================================================================
  // Flag rule
  // ====================================================================

  // Exactly one STATUS read returns MF_NEXT = 1 for each multiframe
  // start, none in IDLE, and every flagged read stands at one offset
  // from its start's flag cycle. The flag cycle of a start on lane L of
  // the cycle ending at edge s is s - 1 + L, so that the start is on
  // lane 1 of the flag cycle or lane 0 of the cycle after it.
  //
  // A read returns STATUS of the cycle after its request, and the flag
  // leads a start on lane 1 by three cycles and one on lane 0 by four,
  // so the request's edge is FLAG_OFFSET edges before the flag cycle.
  localparam longint FLAG_OFFSET = 4;

  function automatic longint flag_cycle(int index);
    return start_edges[index] - 1 + longint'(start_lanes[index]);
  endfunction

  // No out_locked within IDLE_MARGIN cycles either side of the request
  function automatic bit idle_read(longint request);
    for (longint edge_index = request - IDLE_MARGIN; edge_index <= request + IDLE_MARGIN;
         edge_index++)
      if (!locked_at.exists(edge_index) || locked_at[edge_index])
        return 1'b0;
    return 1'b1;
  endfunction

  // Flagged reads outside IDLE whose request lies in (low, high]
  function automatic void window_flags(longint low, longint high, ref longint found [$]);
    found.delete();
    foreach (flag_reads[i])
      if (flag_reads[i] > low && flag_reads[i] <= high && !idle_read(flag_reads[i]))
        found.push_back(flag_reads[i]);
  endfunction

  function automatic string offsets_text(longint key, ref longint found [$]);
    string text;
    text = "";
    foreach (found[i])
      text = {text, $sformatf(" %0d", key - found[i])};
    return text;
  endfunction

  // Checks one run after its last acknowledge and returns the number of
  // multiframe starts whose flag matched
  function automatic int check_flags(output int lane_one);
    longint found [$];
    longint low;
    longint key;
    int     matched;

    lane_one = 0;
    matched  = 0;

    // MF_NEXT while the read side is in IDLE
    foreach (flag_reads[i])
      if (idle_read(flag_reads[i]))
        fail($sformatf("%s: STATUS read at cycle %0d returns MF_NEXT = 1 in IDLE", run_name,
                       flag_reads[i]));

    // One flag per start at the offset. A RUN entry counts too,
    // because the read side enters RUN before its first start leaves.
    low = 0;
    foreach (start_edges[i]) begin
      key = flag_cycle(i);
      window_flags(low, key + GUARD, found);
      low = key + GUARD;
      if (start_lanes[i] == 1)
        lane_one++;
      if (!read_at.exists(key - FLAG_OFFSET))
        fail($sformatf("%s: no STATUS read at cycle %0d for the multiframe start at cycle %0d lane %0d",
                       run_name, key - FLAG_OFFSET, start_edges[i], start_lanes[i]));
      else if (found.size() != 1)
        fail($sformatf("%s: %0d reads with MF_NEXT = 1 (offsets%s) for the multiframe start at cycle %0d lane %0d",
                       run_name, found.size(), offsets_text(key, found), start_edges[i],
                       start_lanes[i]));
      else if (key - found[0] != FLAG_OFFSET)
        fail($sformatf("%s: MF_NEXT read at cycle %0d, offset %0d to the multiframe start at cycle %0d lane %0d, expected %0d",
                       run_name, found[0], key - found[0], start_edges[i], start_lanes[i],
                       FLAG_OFFSET));
      else
        matched++;
    end

    // Flags after the last start
    window_flags(low, cycle, found);
    foreach (found[i])
      fail($sformatf("%s: STATUS read at cycle %0d returns MF_NEXT = 1 with no multiframe start after it",
                     run_name, found[i]));
    return matched;
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  // Polls until the current RUN has seen `wanted` multiframe starts after
  // its first, then for TAIL_CYCLES more
  task automatic poll_starts(input int wanted, input string phase);
    longint limit;
    longint begin_cycle;
    limit       = longint'(LOCK_LIMIT + wanted) * multiframe_blocks(run_spacing) * 3 / 5;
    begin_cycle = cycle;
    while (!(was_locked && stretch_starts >= wanted) && cycle - begin_cycle < limit)
      @(posedge clk);
    if (!(was_locked && stretch_starts >= wanted))
      fail($sformatf("%s: %0d multiframe starts in RUN %s after %0d cycles, out_locked %b",
                     run_name, stretch_starts, phase, cycle - begin_cycle, was_locked));
    repeat (TAIL_CYCLES)
      @(posedge clk);
  endtask

  task automatic run_case(input string name, input int spacing, input logic [19:0] mask,
                          input bit recentre);
    longint poll_first;
    longint poll_last;
    longint first_request;
    int     errors_before;
    int     lane_one;
    int     entries;
    int     matched;
    int     wanted;
    string  only;
    string  variant;

    if ($value$plusargs("test=%s", only) && only != name)
      return;
    errors_before = errors;

    // Reset with the feed stopped
    feeds[0].running     = 1'b0;
    feeds[0].rate_enable = 1'b0;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);

    run_name    = name;
    run_spacing = spacing;
    reads       = 0;
    flag_reads.delete();
    start_edges.delete();
    start_lanes.delete();
    start_entry.delete();
    locked_at.delete();
    read_at.delete();
    after_one_lane = 0;

    write_register(SPACING, 32'(spacing));
    write_register(MASK_A, {12'b0, mask});
    feeds[0].setup(spacing, mask, '0, FIRST_OVERHEAD);
    feeds[0].running     = 1'b1;
    feeds[0].rate_enable = 1'b1;
    feeds[0].rate_now    = 1'b1;

    // Read from IDLE on, through centring and CHECKED_STARTS multiframes
    @(posedge clk);
    poll_first    = cycle + 1;
    first_request = requests;
    polling       = 1'b1;
    poll_starts(CHECKED_STARTS, "");
    wanted = CHECKED_STARTS;

    // Back to IDLE and through a second centring
    if (recentre) begin
      fall_expected = 1'b1;
      write_address = CTRL;
      write_data    = RECENTRE;
      write_pending = 1'b1;
      repeat (12)
        @(posedge clk);
      if (was_locked)
        fail($sformatf("%s: out_locked still 1 twelve cycles after the RECENTRE write", name));
      fall_expected = 1'b0;
      poll_starts(CHECKED_STARTS, "after RECENTRE");
      wanted += CHECKED_STARTS;
    end

    @(posedge clk);
    polling   = 1'b0;
    @(posedge clk);
    poll_last = cycle - 1;
    repeat (4)
      @(posedge clk);

    matched = check_flags(lane_one);
    entries = 0;
    foreach (start_entry[i])
      entries += int'(start_entry[i]);
    lane_one_total += lane_one;
    lane_zero_total += start_edges.size() - lane_one;
    after_one_lane_total += after_one_lane;

    // No vacuous pass
    if (reads != requests - first_request)
      fail($sformatf("%s: %0d STATUS reads returned for %0d requests", name, reads,
                     requests - first_request));
    if (start_edges.size() - entries < wanted || matched < wanted)
      fail($sformatf("%s: %0d multiframe starts in RUN and %0d flags matched, expected at least %0d",
                     name, start_edges.size() - entries, matched, wanted));

    variant = recentre ? ", RECENTRE" : "";
    $display("run %s  n = %0d, k = %0d%s: %0d starts (%0d at RUN entry, %0d on lane 1, %0d on lane 0 after a one-lane cycle), %0d flags, %0d matched, %0d reads in cycles %0d to %0d, %0d mismatches",
             name, spacing, available_slots(mask), variant, start_edges.size(),
             entries, lane_one, after_one_lane, flag_reads.size(), matched, reads, poll_first,
             poll_last, errors - errors_before);
  endtask

  task automatic finish_bench();
    if (lane_zero_total == 0 || lane_one_total == 0 || after_one_lane_total == 0)
      fail($sformatf("multiframe starts on lane 0 %0d times (%0d after a one-lane cycle), on lane 1 %0d times",
                     lane_zero_total, after_one_lane_total, lane_one_total));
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
    rst_n = 1'b1;
    if (self_test() != 0)
      fail("reference model self-test");
    feeds[0] = new(0, 1);

    run_case("k20", 1, 20'h00000, 1'b1);
    run_case("k14", 1, 20'hB0221, 1'b0);
    run_case("k1", 1, 20'hFFFFE, 1'b0);
    run_case("n2", 2, 20'h00000, 1'b1);
    run_case("n2k9", 2, 20'hD5AB4, 1'b0);
    run_case("n3k17", 3, 20'h20402, 1'b0);
    finish_bench();
  end

  initial begin
    #(600.0 * 1000.0);
    fail("watchdog: bench still running at 600 us");
    finish_bench();
  end

endmodule
