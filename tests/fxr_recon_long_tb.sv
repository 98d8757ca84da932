// ----------------------------------------------------------------------
// fxr_recon_long_tb.sv    Partition bench at the standard spacing
// ----------------------------------------------------------------------

module fxr_recon_long_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fxr_model_pkg::*;
  import fxr_tb_pkg::*;

  // Registers
  localparam int ID        = 'h0;
  localparam int CTRL      = 'h1;
  localparam int SPACING   = 'h2;
  localparam int MASK_A    = 'h3;
  localparam int MASK_B    = 'h4;
  localparam int STATUS    = 'h5;
  localparam int FILL      = 'h6;
  localparam int RATE      = 'h7;
  localparam int LOCK_LOSS = 'h8;
  localparam int BREACH    = 'h9;
  localparam int PARITY    = 'hA;
  localparam int MISPLACE  = 'hB;
  localparam int RX_BLOCKS = 'hD;

  localparam logic [31:0] RECON_ID = 32'h4658_5231;

  localparam int FRAME_LOCK  = 0;
  localparam int MF_LOCK     = 1;
  localparam int OUT_LOCKED  = 2;
  localparam int MF_NEXT     = 7;
  localparam int RATIO_READY = 9;
  localparam int RATE_HOLD   = 10;
  localparam int CENTRE_FAIL = 11;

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

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.06667;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ====================================================================
  // Register bus
  // ====================================================================

  logic [2:0]  request_history;
  int          reset_edges;
  bit          bus_armed;
  logic [31:0] acked_data;
  bit          polling;
  longint      flag_cycles  [$];
  longint      start_cycles [$];

  initial begin
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    request_history = '0;
    reset_edges     = 0;
    bus_armed       = 1'b0;
    polling         = 1'b0;
  end

  // Acknowledge exactly two cycles after each request taken out of reset
  always @(posedge clk) begin
    if (bus_armed && reg_ack !== request_history[1])
      fail($sformatf("register bus: ack %b two cycles after request %b", reg_ack,
                     request_history[1]));
    if (bus_armed && reg_ack !== 1'b1 && reg_rdata !== '0)
      fail($sformatf("register bus: read data %h without ack", reg_rdata));
    if (reg_ack === 1'b1)
      acked_data = reg_rdata;
    if (polling && reg_ack === 1'b1 && reg_rdata[MF_NEXT] === 1'b1)
      flag_cycles.push_back(cycle);
    if (polling && out_mf_start !== 2'b00)
      start_cycles.push_back(cycle);
    request_history = {request_history[1:0], reg_req === 1'b1 && rst_n === 1'b1};
    reset_edges     = rst_n === 1'b1 ? 0 : reset_edges + 1;
    bus_armed       = bus_armed || reset_edges >= 3;
  end

  // Request on the falling edge, held for one cycle
  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    reg_req    = 1'b1;
    reg_write  = write;
    reg_addr   = 8'(address);
    reg_wdata  = wdata;
    acked_data = 'x;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    @(posedge clk);
    @(posedge clk);

    // Read what the monitor took at the acknowledging edge
    #0.1;
    rdata = acked_data;
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // ====================================================================
  // Output checks
  // ====================================================================

  longint cycle;
  bit     armed;
  int     release_edges;
  bit     was_locked;
  bit     synced;
  bit     sync_tried;
  longint lock_cycle;
  longint window_start;
  longint window_blocks;
  bit     window_on;
  int     windows;
  int     window_counts [3000];
  longint window_reported;
  longint window_most;
  longint window_least;

  initial begin
    cycle      = 0;
    armed      = 1'b0;
    was_locked = 1'b0;
    synced     = 1'b0;
    sync_tried = 1'b0;
    window_on       = 1'b0;
    windows         = 0;
    window_reported = -3000;
    window_most     = 0;
    window_least    = 1_000_000;
  end

  always @(posedge clk) begin
    logic [65:0] block;
    string       message;
    cycle++;
    if (rst_n !== 1'b1) begin
      if (armed && out_count !== 2'd0)
        fail($sformatf("out_count %0d in reset", out_count));
      armed         = 1'b1;
      release_edges = 0;
    end else if (armed && release_edges < 3) begin
      release_edges++;
    end else if (armed) begin
      if (!(out_count inside {2'd1, 2'd2}))
        fail($sformatf("out_count %b out of reset", out_count));

      if (out_locked !== 1'b1) begin
        if (out_locked !== 1'b0)
          fail("out_locked unknown");
        if (out_mf_start !== 2'b00)
          fail("multiframe start flag out of lock");
        for (int lane = 0; lane < 2; lane++)
          if (lane < int'(out_count) && out_block[lane * 66 +: 66] !== ERROR_BLOCK)
            fail($sformatf("lane %0d carries %s out of lock", lane,
                           describe(out_block[lane * 66 +: 66])));
        if (was_locked) begin
          synced     = 1'b0;
          sync_tried = 1'b0;
          feeds[0].expected.unsync();
        end
        was_locked = 1'b0;
      end else begin
        if (!was_locked) begin
          lock_cycle = cycle;
          if (out_mf_start === 2'b00)
            fail("out_locked rose without a multiframe start");
        end
        was_locked = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          if (lane >= int'(out_count)) begin
            if (out_mf_start[lane] !== 1'b0)
              fail("multiframe start flag on an empty lane");
            continue;
          end
          block = out_block[lane * 66 +: 66];
          if (!synced && !sync_tried) begin
            if (out_mf_start[lane] === 1'b1) begin
              sync_tried = 1'b1;
              message    = feeds[0].expected.sync(block);
              if (message != "")
                fail($sformatf("at lock: %s", message));
              else
                synced = 1'b1;
            end else if (block !== ERROR_BLOCK || cycle != lock_cycle) begin
              sync_tried = 1'b1;
              fail($sformatf("%s before the first multiframe start", describe(block)));
            end
          end
          if (synced) begin
            message = feeds[0].expected.check(block, out_mf_start[lane]);
            if (message != "") begin
              fail(message);
              synced = 1'b0;
            end
          end
        end
      end

      // Emitted blocks over every window of 3,000 cycles
      if (window_on) begin
        window_blocks += out_count;
        if (cycle - window_start >= 3000)
          window_blocks -= window_counts[cycle % 3000];
        window_counts[cycle % 3000] = int'(out_count);
        if (cycle - window_start >= 3000) begin
          windows++;
          if (window_blocks > window_most)
            window_most = window_blocks;
          if (window_blocks < window_least)
            window_least = window_blocks;
          if ((window_blocks < 4975 || window_blocks > 5025) && cycle >= window_reported + 3000) begin
            fail($sformatf("%0d blocks in the 3,000 cycles up to cycle %0d", window_blocks, cycle));
            window_reported = cycle;
          end
        end
      end
    end
  end

  // ====================================================================
  // Runs
  // ====================================================================

  task automatic wait_status(input int bit_index, input logic level, input longint timeout,
                             input string what);
    logic [31:0] value;
    longint      start;
    start = cycle;
    do begin
      repeat (1000)
        @(posedge clk);
      reg_read(STATUS, value);
    end while (value[bit_index] !== level && cycle - start < timeout);
    if (value[bit_index] !== level)
      fail($sformatf("%s: STATUS %h after %0d cycles", what, value, cycle - start));
    else
      $display("  %s after %0d cycles", what, cycle - start);
  endtask

  task automatic check_fill(input int spacing, input int slots, input string what);
    logic [31:0] value;
    int          fill;
    int          latency;
    real         r;
    reg_read(FILL, value);
    fill    = int'(value[10:0]);
    latency = int'(value[31:16]);
    r       = ratio(spacing, slots);
    if (latency < LATENCY_TARGET - LATENCY_BAND || latency > LATENCY_TARGET + LATENCY_BAND)
      fail($sformatf("%s: latency %0d", what, latency));
    if (real'(fill) < (LATENCY_TARGET - LATENCY_BAND) / r - 1.0 ||
        real'(fill) > (LATENCY_TARGET + LATENCY_BAND) / r + 1.0 ||
        fill < FILL_LOW || fill > FILL_HIGH)
      fail($sformatf("%s: fill %0d for a target of %0.1f", what, fill, target_fill(spacing, slots)));
  endtask

  // Extremes of the 3,000-cycle windows since the last report
  function automatic void report_windows(string what);
    $display("  %s: %0d windows of 3,000 cycles, %0d to %0d blocks (bound 4975 to 5025)",
             what, windows, window_least, window_most);
    windows      = 0;
    window_most  = 0;
    window_least = 1_000_000;
  endfunction

  // Lock, centring and the stream at the standard spacing
  task automatic run_standard(input logic [19:0] mask, input int check_cycles);
    logic [31:0] value;
    int          slots;
    bit          fell;
    bit          rose;

    slots = available_slots(mask);
    reg_expect(SPACING, SPACING_RESET, "SPACING");
    reg_write_word(MASK_A, {12'b0, mask});
    feeds[0].setup(SPACING_RESET, mask, '0, 253);
    feeds[0].running     = 1'b1;
    feeds[0].rate_enable = 1'b1;
    feeds[0].rate_now    = 1'b1;

    wait_status(FRAME_LOCK, 1'b1, 200_000, "frame lock");
    wait_status(MF_LOCK, 1'b1, 7_000_000, "multiframe lock");
    wait_status(OUT_LOCKED, 1'b1, 7_000_000, "centred");
    reg_read(STATUS, value);
    if (value[CENTRE_FAIL] !== 1'b0 || value[RATIO_READY] !== 1'b1)
      fail($sformatf("STATUS %h when centred", value));
    reg_read(FILL, value);
    $display("  fill %0d latency %0d when centred (target %0.1f blocks)", value[10:0],
             value[31:16], target_fill(SPACING_RESET, slots));

    window_start  = cycle;
    window_blocks = 0;
    window_on     = 1'b1;
    for (int k = 0; k < check_cycles / 20000; k++) begin
      repeat (20000)
        @(posedge clk);
      check_fill(SPACING_RESET, slots, "steady");
    end
    reg_read(FILL, value);
    $display("  fill %0d latency %0d after %0d cycles, %0d blocks matched", value[10:0],
             value[31:16], check_cycles, feeds[0].expected.matched);
    reg_expect(RATE, {8'b0, rate_word(SPACING_RESET, slots)}, "RATE");
    report_windows("steady");

    // Divider restart: ready falls and rises, increment held until a rate word
    feeds[0].rate_enable = 1'b0;
    repeat (50)
      @(posedge clk);
    reg_write_word(MASK_B, 32'h0000_0001);
    $display("  MASK_B written at cycle %0d", cycle);
    fell = 1'b0;
    rose = 1'b0;
    for (int k = 0; k < 400 && !rose; k++) begin
      reg_read(STATUS, value);
      if (value[RATIO_READY] === 1'b0)
        fell = 1'b1;
      else if (fell)
        rose = 1'b1;
      if (value[RATE_HOLD] !== 1'b1)
        fail($sformatf("STATUS %h before a rate word after the mask write", value));
    end
    if (!fell || !rose)
      fail($sformatf("divider ready fell %0d rose %0d after a mask write", fell, rose));
    repeat (6000)
      @(posedge clk);
    reg_read(STATUS, value);
    if (value[RATE_HOLD] !== 1'b1 || value[OUT_LOCKED] !== 1'b1)
      fail($sformatf("STATUS %h while held", value));
    feeds[0].rate_now = 1'b1;
    $display("  rate word at cycle %0d", cycle);
    repeat (100)
      @(posedge clk);
    reg_read(STATUS, value);
    if (value[RATE_HOLD] !== 1'b0)
      fail($sformatf("STATUS %h after a rate word", value));
    feeds[0].rate_enable = 1'b1;
    repeat (20000)
      @(posedge clk);
    check_fill(SPACING_RESET, slots, "after the mask write");
    report_windows("mask write");

    reg_expect(LOCK_LOSS, '0, "LOCK_LOSS");
    reg_expect(BREACH, '0, "BREACH");
    reg_expect(MISPLACE, '0, "MISPLACE");
    reg_expect(PARITY, '0, "PARITY");
    window_on = 1'b0;
    feeds[0].running = 1'b0;
    repeat (20)
      @(posedge clk);
    reg_expect(RX_BLOCKS, 32'(feeds[0].sent), "RX_BLOCKS");
  endtask

  // No available slot at a spacing of 2: target fill below 10 blocks
  task automatic run_centre_fail();
    logic [31:0] value;
    reg_write_word(SPACING, 32'd2);
    reg_write_word(MASK_A, 32'h000F_FFFF);
    feeds[0].setup(2, 20'hFFFFF, '0, 253);
    feeds[0].running     = 1'b1;
    feeds[0].rate_enable = 1'b1;
    feeds[0].rate_now    = 1'b1;
    wait_status(MF_LOCK, 1'b1, 40_000, "multiframe lock");
    wait_status(CENTRE_FAIL, 1'b1, 20_000, "centring refused");
    window_start  = cycle;
    window_blocks = 0;
    window_on     = 1'b1;
    repeat (14000)
      @(posedge clk);
    reg_read(STATUS, value);
    if (value[OUT_LOCKED] !== 1'b0 || value[CENTRE_FAIL] !== 1'b1 || value[MF_LOCK] !== 1'b1)
      fail($sformatf("STATUS %h with a target fill below 10", value));
    if (was_locked)
      fail("out_locked rose with a target fill below 10");
    window_on = 1'b0;
    report_windows("centring refused");
  endtask

  // STATUS read in every cycle over two multiframes: one MF_NEXT pulse
  // just ahead of each multiframe start at the output
  task automatic check_start_flag();
    int cycles;
    cycles = 2 * int'(multiframe_blocks(1)) * 3 / 5 + 100;
    flag_cycles.delete();
    start_cycles.delete();
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 8'(STATUS);
    polling   = 1'b1;
    repeat (cycles)
      @(negedge clk);
    reg_req = 1'b0;
    repeat (3)
      @(negedge clk);
    polling = 1'b0;
    if (start_cycles.size() < 2 || flag_cycles.size() != start_cycles.size())
      fail($sformatf("%0d MF_NEXT pulses for %0d multiframe starts", flag_cycles.size(),
                     start_cycles.size()));
    foreach (start_cycles[i])
      if (i < flag_cycles.size() && (flag_cycles[i] < start_cycles[i] - 4 ||
                                     flag_cycles[i] > start_cycles[i] + 4))
        fail($sformatf("MF_NEXT read at cycle %0d for a multiframe start at %0d", flag_cycles[i],
                       start_cycles[i]));
    if (flag_cycles.size() > 0 && start_cycles.size() > 0)
      $display("  MF_NEXT read %0d cycles from the multiframe start", flag_cycles[0] - start_cycles[0]);
  endtask

  // Pause and burst past the buffer limits at the test spacing, with the
  // output rate held to its bound throughout
  task automatic run_buffer();
    logic [31:0] value;
    logic [31:0] breaches;
    real         fill;
    longint      burst_pushed;
    longint      burst_cycle;
    reg_write_word(SPACING, 32'd1);
    feeds[0].setup(1, '0, '0, 252);
    feeds[0].running     = 1'b1;
    feeds[0].rate_enable = 1'b1;
    feeds[0].rate_now    = 1'b1;
    wait_status(OUT_LOCKED, 1'b1, 20_000, "centred");
    window_start  = cycle;
    window_blocks = 0;
    window_on     = 1'b1;
    repeat (6000)
      @(posedge clk);
    check_fill(1, 20, "before the burst");
    check_start_flag();

    // The burst ends at the breach, so that the demapper's catch-up idle
    // comes while the read side waits for a multiframe start. The fill at
    // the fall of out_locked follows from the blocks sent and the output
    // rate with the trim at its limit.
    reg_read(BREACH, breaches);
    reg_read(FILL, value);
    fill         = real'(value[10:0]);
    burst_pushed = feeds[0].expected.pushed;
    burst_cycle  = cycle;
    feeds[0].pacer.burst_left = 3000;
    while (out_locked === 1'b1 && cycle - burst_cycle < 3000)
      @(posedge clk);
    feeds[0].pacer.burst_left = 0;
    fill += real'(feeds[0].expected.pushed - burst_pushed) -
            (5.0 / 3.0 + 1.0 / 256.0) * real'(cycle - burst_cycle);
    $display("  burst: out_locked fell after %0d cycles at an estimated fill of %0.1f",
             cycle - burst_cycle, fill);
    if (fill < real'(FILL_HIGH) - 4.0 || fill > real'(FILL_HIGH) + 10.0)
      fail($sformatf("burst breach at an estimated fill of %0.1f", fill));
    reg_expect(BREACH, breaches + 1, "BREACH right after a burst");
    repeat (1000)
      @(posedge clk);
    reg_expect(BREACH, breaches + 1, "BREACH after the catch-up idle");
    wait_status(OUT_LOCKED, 1'b1, 20_000, "centred after the burst");
    repeat (6000)
      @(posedge clk);
    check_fill(1, 20, "after the burst");

    reg_read(BREACH, breaches);
    feeds[0].pacer.pause_left = 250;
    repeat (400)
      @(posedge clk);
    reg_expect(BREACH, breaches + 1, "BREACH after a pause");
    wait_status(OUT_LOCKED, 1'b1, 20_000, "centred after the pause");
    repeat (6000)
      @(posedge clk);
    check_fill(1, 20, "after the pause");
    window_on = 1'b0;
    report_windows("buffer");
  endtask

  string test;

  initial begin
    logic [31:0] value;
    logic [31:0] seed;

    rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "k20";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("run %s, clock period %0.5f ns", test, period_ns);
    if (self_test() != 0)
      fail("reference model self-test");
    feeds[0] = new(0, seed);

    // No answer in reset; served in the first cycle after it. Stimulus
    // here changes on the falling edge, away from the gated clocks.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20)
      @(negedge clk);
    reg_req  = 1'b1;
    reg_addr = 8'(ID);
    @(negedge clk);
    reg_req = 1'b0;
    repeat (20)
      @(negedge clk);
    rst_n      = 1'b1;
    reg_req    = 1'b1;
    acked_data = 'x;
    @(negedge clk);
    reg_req = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    value = acked_data;
    if (value !== RECON_ID)
      fail($sformatf("ID in the first cycle after reset reads %h", value));

    case (test)
      "k20":    run_standard(20'h00000, 300_000);
      "k1":     run_standard(20'hFFFFE, 300_000);
      "centre": run_centre_fail();
      "buffer": run_buffer();
      default:  fail($sformatf("unknown run %s", test));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20_000_000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
