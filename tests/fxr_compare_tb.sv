// ----------------------------------------------------------------------
// fxr_compare_tb.sv    Current partition against its reference copy
// ----------------------------------------------------------------------

module fxr_compare_tb;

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
  localparam int RX_BLOCKS = 'hD;

  localparam logic [31:0] MASK_SEL      = 32'h1;
  localparam logic [31:0] INJECT_PARITY = 32'h2;
  localparam logic [31:0] RECENTRE      = 32'h4;

  // Run length and the least workload that counts as a pass
  localparam longint TRAFFIC_MIN   = 40_000;
  localparam longint LOCKED_MIN    = 40_000;
  localparam int     LOCK_WAIT     = 20_000;
  localparam int     RESET_CLOCKS  = 29;
  localparam longint MISMATCH_STOP = 1000;

  // ====================================================================
  // Partitions
  // ====================================================================

  bit           clk;
  logic         rst_n;
  logic [131:0] dmp_block;
  logic [1:0]   dmp_count;
  logic [23:0]  dmp_rate;
  logic         dmp_rate_valid;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;

  logic [131:0] out_block    [2];
  logic [1:0]   out_count    [2];
  logic [1:0]   out_mf_start [2];
  logic         out_locked   [2];
  logic         reg_ack      [2];
  logic [31:0]  reg_rdata    [2];
  logic [3:0]   scan_out     [2];

  fxr_recon u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .dmp_block      (dmp_block),
    .dmp_count      (dmp_count),
    .dmp_rate       (dmp_rate),
    .dmp_rate_valid (dmp_rate_valid),
    .out_block      (out_block[0]),
    .out_count      (out_count[0]),
    .out_mf_start   (out_mf_start[0]),
    .out_locked     (out_locked[0]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[0]),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out[0])
  );

  ref_fxr_recon u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .dmp_block      (dmp_block),
    .dmp_count      (dmp_count),
    .dmp_rate       (dmp_rate),
    .dmp_rate_valid (dmp_rate_valid),
    .out_block      (out_block[1]),
    .out_count      (out_count[1]),
    .out_mf_start   (out_mf_start[1]),
    .out_locked     (out_locked[1]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[1]),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out[1])
  );

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.06667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ====================================================================
  // Bench random numbers
  // ====================================================================

  logic [31:0] random_state;

  function automatic logic [31:0] random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ====================================================================
  // Demapper
  // ====================================================================

  // Every input changes on the falling edge, away from the gated clocks
  initial begin
    dmp_block      = '0;
    dmp_count      = '0;
    dmp_rate       = '0;
    dmp_rate_valid = 1'b0;
  end

  always @(negedge clk) begin
    logic [131:0] block;
    logic [1:0]   count;
    logic [23:0]  rate;
    logic         rate_valid;
    if (feeds[0] != null) begin
      feeds[0].step(block, count, rate, rate_valid);
      dmp_block      = block;
      dmp_count      = count;
      dmp_rate       = rate;
      dmp_rate_valid = rate_valid;
    end
  end

  // ====================================================================
  // Register bus
  // ====================================================================

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  access_t script [$];
  bit      background;
  longint  requests;
  longint  writes;

  initial begin
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    background = 1'b1;
    requests   = 0;
    writes     = 0;
  end

  // Scripted accesses first. Otherwise a read of a random address in
  // about half the cycles, and noise on the idle address and data. The
  // bus moves just after the falling edge, so that a request queued at
  // the edge where the reset ends goes out in that same cycle.
  always @(negedge clk) begin
    access_t     access;
    logic [31:0] value;
    #0.05;
    value     = random();
    reg_req   = 1'b0;
    reg_write = value[8];
    reg_addr  = value[23:16];
    reg_wdata = random();
    if (script.size() > 0) begin
      access    = script.pop_front();
      reg_req   = 1'b1;
      reg_write = access.write;
      reg_addr  = access.address;
      reg_wdata = access.data;
    end else if (background && value[0]) begin
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = value[4:1] == 4'hF ? value[31:24] : 8'(value[4:1]);
    end
    if (reg_req) begin
      requests++;
      if (reg_write)
        writes++;
    end
  end

  task automatic write_register(input int address, input logic [31:0] data);
    script.push_back('{1'b1, 8'(address), data});
    wait (script.size() == 0);
    repeat (3)
      @(posedge clk);
  endtask

  task automatic read_register(input int address);
    script.push_back('{1'b0, 8'(address), 32'(random())});
  endtask

  // ====================================================================
  // Comparison
  // ====================================================================

  localparam int PORTS = 7;

  string  port_names [PORTS] = '{"out_block", "out_count", "out_mf_start", "out_locked",
                                 "reg_ack", "reg_rdata", "scan_out"};
  longint port_mismatches [PORTS];
  longint cycle;
  longint mismatches;
  longint traffic;
  longint locked;
  longint first_mismatch;

  initial begin
    cycle          = 0;
    mismatches     = 0;
    traffic        = 0;
    locked         = 0;
    first_mismatch = -1;
    foreach (port_mismatches[p])
      port_mismatches[p] = 0;
  end

  function automatic void report_mismatch(int port, logic [131:0] current, logic [131:0] reference);
    port_mismatches[port]++;
    if (mismatches < 20)
      $display("MISMATCH  cycle %0d  %s  current %h  reference %h", cycle, port_names[port],
               current, reference);
  endfunction

  // Outputs all leave registers, so the falling edge sees them settled
  always @(negedge clk) begin
    bit differs;
    cycle++;
    differs = 1'b0;
    if (out_block[0] !== out_block[1]) begin
      report_mismatch(0, out_block[0], out_block[1]);
      differs = 1'b1;
    end
    if (out_count[0] !== out_count[1]) begin
      report_mismatch(1, 132'(out_count[0]), 132'(out_count[1]));
      differs = 1'b1;
    end
    if (out_mf_start[0] !== out_mf_start[1]) begin
      report_mismatch(2, 132'(out_mf_start[0]), 132'(out_mf_start[1]));
      differs = 1'b1;
    end
    if (out_locked[0] !== out_locked[1]) begin
      report_mismatch(3, 132'(out_locked[0]), 132'(out_locked[1]));
      differs = 1'b1;
    end
    if (reg_ack[0] !== reg_ack[1]) begin
      report_mismatch(4, 132'(reg_ack[0]), 132'(reg_ack[1]));
      differs = 1'b1;
    end
    if (reg_rdata[0] !== reg_rdata[1]) begin
      report_mismatch(5, 132'(reg_rdata[0]), 132'(reg_rdata[1]));
      differs = 1'b1;
    end
    if (scan_out[0] !== scan_out[1]) begin
      report_mismatch(6, 132'(scan_out[0]), 132'(scan_out[1]));
      differs = 1'b1;
    end
    if (differs) begin
      if (first_mismatch < 0)
        first_mismatch = cycle;
      mismatches++;
      if (mismatches == MISMATCH_STOP) begin
        $display("compare: stopped at %0d cycles with a mismatch", MISMATCH_STOP);
        finish_bench();
      end
    end
    if (rst_n === 1'b1 && feeds[0] != null && feeds[0].running)
      traffic++;
    if (out_locked[0] === 1'b1)
      locked++;
  end

  // ====================================================================
  // Calendar switches
  // ====================================================================

  logic [19:0] masks [2];
  bit          active;
  bit          watch_on;
  bit          watch_select;
  bit          watch_seen;
  int          switches;

  initial begin
    watch_on   = 1'b0;
    watch_seen = 1'b0;
    switches   = 0;
  end

  // First overhead block of the new calendar at the current partition's output
  always @(negedge clk) begin
    logic [65:0] block;
    if (watch_on && !watch_seen) begin
      for (int lane = 0; lane < 2; lane++) begin
        block = out_block[0][lane * 66 +: 66];
        if (lane < int'(out_count[0]) && is_overhead(block) && block[8] == watch_select)
          watch_seen = 1'b1;
      end
    end
  end

  task automatic wait_locked(input string what);
    int waited;
    waited = 0;
    while (out_locked[0] !== 1'b1 && waited < LOCK_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (out_locked[0] !== 1'b1)
      fail($sformatf("%s: no lock after %0d cycles", what, LOCK_WAIT));
    else
      $display("  %s: locked after %0d cycles", what, waited);
  endtask

  task automatic wait_unlocked(input int timeout, input bit required, input string what);
    int waited;
    waited = 0;
    while (out_locked[0] !== 1'b0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (out_locked[0] === 1'b0)
      $display("  %s: lock lost after %0d cycles", what, waited);
    else if (required)
      fail($sformatf("%s: still locked after %0d cycles", what, timeout));
    else
      $display("  %s: still locked after %0d cycles", what, timeout);
  endtask

  task automatic run(input int cycles, input string what);
    longint start_locked;
    start_locked = locked;
    repeat (cycles)
      @(posedge clk);
    $display("  %s: locked in %0d of %0d cycles", what, locked - start_locked, cycles);
  endtask

  // A transport resize done as the base revision allows: the idle copy is
  // written, the stream switches its calendar at its next overhead block,
  // and the select follows when that block leaves the partition. The new
  // mask then acts some ten positions into the round, so the masks used
  // here agree on their low slots.
  task automatic resize(input logic [19:0] mask, input string what);
    bit target;
    int waited;
    target = !active;
    write_register(target ? MASK_B : MASK_A, {12'hABC, mask});
    masks[target] = mask;
    feeds[0].stream.mask[target] = mask;
    repeat (10)
      @(posedge clk);
    feeds[0].stream.switch_calendar(target);
    feeds[0].pacer.set_rate(1, available_slots(mask));
    feeds[0].rate_value = rate_word(1, available_slots(mask));

    watch_select = target;
    watch_seen   = 1'b0;
    watch_on     = 1'b1;
    waited       = 0;
    while (!watch_seen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    watch_on = 1'b0;
    if (!watch_seen)
      fail($sformatf("%s: calendar %0d never reached the output", what, target));
    write_register(CTRL, target ? MASK_SEL : '0);
    feeds[0].rate_now = 1'b1;
    active = target;
    switches++;
    $display("  %s: mask %h (%0d slots) active after %0d cycles", what, mask,
             available_slots(mask), waited);
  endtask

  // Select write at a random cycle, to an idle copy that differs from the
  // active mask in two adjacent slots
  task automatic select_toggle(input string what);
    logic [19:0] mask;
    bit          target;
    int          slot;
    target = !active;
    mask   = masks[active];
    slot   = 0;
    while (slot < 18 && !(mask[slot] && !mask[slot + 1]))
      slot++;
    mask[slot]     = mask[slot + 1];
    mask[slot + 1] = 1'b1;
    write_register(target ? MASK_B : MASK_A, {12'h0, mask});
    masks[target] = mask;
    feeds[0].stream.mask[target] = mask;
    repeat (200 + random() % 64)
      @(posedge clk);
    write_register(CTRL, target ? MASK_SEL : '0);
    switches++;
    $display("  %s: select %0d to mask %h at cycle %0d", what, target, mask, cycle);
    run(3000, what);
    wait_locked(what);
    write_register(CTRL, active ? MASK_SEL : '0);
    switches++;
    $display("  %s: select %0d back at cycle %0d", what, active, cycle);
  endtask

  // Every partition register read and written, with noise in the unused
  // bits. The written values keep the stream's spacing and masks.
  task automatic sweep_registers(input string what);
    for (int address = 0; address <= 'hF; address++)
      read_register(address);
    read_register('hFF);
    write_register(ID, random());
    write_register(STATUS, random());
    write_register(FILL, random());
    write_register(RATE, random());
    for (int address = LOCK_LOSS; address <= RX_BLOCKS; address++) begin
      write_register(address, random());
      read_register(address);
    end
    write_register('h0E, random());
    write_register('h80, random());
    write_register(SPACING, '0);
    read_register(SPACING);
    write_register(SPACING, 32'hFFFF_FC01);
    write_register(MASK_A, {12'hFED, masks[0]});
    write_register(MASK_B, {12'h123, masks[1]});
    write_register(CTRL, (active ? MASK_SEL : '0) | 32'hFFFF_FFF8);
    for (int address = 0; address <= RX_BLOCKS; address++)
      read_register(address);
    wait (script.size() == 0);
    $display("  %s: register sweep done at cycle %0d", what, cycle);
  endtask

  // Partition reset in traffic, with a read in the first cycle after it.
  // The reset moves just after the falling edge, before the bus does, so
  // that no process at the edge itself races it.
  task automatic reset_in_traffic(input string what);
    @(negedge clk);
    #0.02;
    rst_n = 1'b0;
    repeat (RESET_CLOCKS)
      @(negedge clk);
    #0.02;
    rst_n = 1'b1;
    read_register(ID);
    $display("  %s: reset of %0d cycles ends at cycle %0d", what, RESET_CLOCKS, cycle);
  endtask

  task automatic configure(input logic [19:0] mask_a, input logic [19:0] mask_b, input bit select);
    masks[0] = mask_a;
    masks[1] = mask_b;
    active   = select;
    write_register(SPACING, 32'd1);
    write_register(MASK_A, {12'h0, mask_a});
    write_register(MASK_B, {12'h0, mask_b});
    write_register(CTRL, select ? MASK_SEL : '0);
  endtask

  task automatic start_stream(input int spacing);
    feeds[0].setup(spacing, masks[0], masks[1], 252);
    feeds[0].stream.switch_calendar(active);
    feeds[0].pacer.set_rate(spacing, available_slots(masks[active]));
    feeds[0].rate_value  = rate_word(spacing, available_slots(masks[active]));
    feeds[0].running     = 1'b1;
    feeds[0].rate_enable = 1'b1;
    feeds[0].rate_now    = 1'b1;
  endtask

  task automatic finish_bench();
    $display("compare: %0d cycles compared, %0d in traffic, %0d locked, %0d register requests (%0d writes), %0d select writes",
             cycle, traffic, locked, requests, writes, switches);
    foreach (port_mismatches[p])
      $display("  %s %0d cycles differ", port_names[p], port_mismatches[p]);
    if (mismatches > 0)
      $display("compare: %0d cycles with a mismatch, the first at cycle %0d", mismatches, first_mismatch);
    else
      $display("compare: 0 cycles with a mismatch");
    if (traffic < TRAFFIC_MIN)
      fail($sformatf("%0d cycles in traffic, fewer than %0d", traffic, TRAFFIC_MIN));
    if (locked < LOCKED_MIN)
      fail($sformatf("%0d cycles locked, fewer than %0d", locked, LOCKED_MIN));
    if (mismatches == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatching cycles, %0d workload faults", mismatches, errors);
    end
    $finish;
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    logic [31:0] seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h2545_F491 | 32'h1;
    $display("compare: current against reference, seed %0d, clock period %0.5f ns", seed, period_ns);
    feeds[0] = new(0, seed);

    // Requests in reset, then the first access after it
    rst_n = 1'b1;
    reset_in_traffic("start");

    // Crunched stream at the nominal rate, n = 1
    configure(20'h0000A, 20'h5500A, 1'b0);
    start_stream(1);
    wait_locked("bring-up");
    run(5000, "18 slots");
    sweep_registers("18 slots");
    run(5000, "18 slots");

    resize(20'h5500A, "resize to 14 slots");
    wait_locked("resize to 14 slots");
    run(8000, "14 slots");
    resize(20'hFF00A, "resize to 10 slots");
    wait_locked("resize to 10 slots");
    run(8000, "10 slots");
    resize(20'h0000A, "resize to 18 slots");
    wait_locked("resize to 18 slots");
    run(5000, "18 slots");

    select_toggle("adjacent slots");
    wait_locked("adjacent slots");
    run(3000, "adjacent slots");

    // Jitter, three-lane counts, parity marks and recentring
    feeds[0].pacer.jitter = 1'b1;
    feeds[0].triple       = 1'b1;
    run(5000, "jitter");
    write_register(CTRL, (active ? MASK_SEL : '0) | INJECT_PARITY);
    run(2000, "parity mark");
    write_register(CTRL, (active ? MASK_SEL : '0) | RECENTRE);
    wait_unlocked(50, 1'b1, "recentre");
    wait_locked("recentre");
    write_register(CTRL, (active ? MASK_SEL : '0) | INJECT_PARITY | RECENTRE);
    wait_unlocked(50, 1'b1, "parity mark and recentre");
    wait_locked("parity mark and recentre");
    run(3000, "jitter");
    feeds[0].pacer.jitter = 1'b0;
    feeds[0].triple       = 1'b0;

    // Burst and pause past the buffer limits
    feeds[0].pacer.burst_left = 1000;
    run(1500, "burst");
    wait_locked("after the burst");
    feeds[0].pacer.pause_left = 250;
    run(500, "pause");
    wait_locked("after the pause");
    run(3000, "after the pause");

    // Reset in traffic, then masks with few available slots. The stream
    // pauses until the registers are set again, because an overhead block
    // found at the reset spacing would be awaited 20,460 blocks later.
    reset_in_traffic("traffic");
    feeds[0].running = 1'b0;
    configure(20'hFFFFE, 20'h0FFFE, 1'b0);
    start_stream(1);
    wait_locked("one slot");
    run(5000, "one slot");
    sweep_registers("one slot");
    resize(20'h0FFFE, "resize to 5 slots");
    wait_locked("resize to 5 slots");
    run(8000, "5 slots");
    select_toggle("adjacent slots");
    wait_locked("adjacent slots");
    run(3000, "adjacent slots");

    // A resize whose masks differ in the first slots of a round loses the
    // overhead position and recentres
    resize(20'h00000, "resize to 20 slots");
    wait_unlocked(500, 1'b0, "resize to 20 slots");
    wait_locked("resize to 20 slots");
    run(5000, "20 slots");

    // Two calendar rounds in each overhead period, for the round count
    write_register(SPACING, 32'd2);
    start_stream(2);
    wait_unlocked(500, 1'b1, "two rounds");
    wait_locked("two rounds");
    run(5000, "two rounds");

    background = 1'b0;
    feeds[0].running = 1'b0;
    repeat (20)
      @(posedge clk);
    read_register(RX_BLOCKS);
    read_register(LOCK_LOSS);
    repeat (10)
      @(posedge clk);
    finish_bench();
  end

  initial begin
    #400_000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
