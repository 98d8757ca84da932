// ----------------------------------------------------------------------
// scan_shift_tb.sv    Shift patterns through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam realtime SHIFT_PERIOD = 10.0;
`ifdef SCAN_LEVEL_TOP
  localparam int      PORTS        = 20;
`else
  localparam int      PORTS        = 4;
`endif
  localparam int      ALTERNATING  = 64;
  localparam int      WALKING      = 64;
  localparam int      CHECKED_MIN  = 256;

  int chains;
  int length [PORTS];
  int seed;
  int longest;
  int cycles;

  // ====================================================================
  // Design
  // ====================================================================

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  logic ring_clk;
  logic [527:0] dmx_block;
  logic [1:0]   dmx_count;
  logic [1:0]   dmx_mf_start;
  logic         dmx_aligned;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;

  // Shift mode runs every clock at the shift period, in phase
  assign ring_clk = clk;

  fxr_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .dmp_block      ('0),
    .dmp_count      ('0),
    .dmp_rate       ('0),
    .dmp_rate_valid ('0),
    .dmx_block      (dmx_block),
    .dmx_count      (dmx_count),
    .dmx_mf_start   (dmx_mf_start),
    .dmx_aligned    (dmx_aligned),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic [131:0] out_block;
  logic [1:0]   out_count;
  logic [1:0]   out_mf_start;
  logic         out_locked;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fxr_recon dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .dmp_block      ('0),
    .dmp_count      ('0),
    .dmp_rate       ('0),
    .dmp_rate_valid (1'b0),
    .out_block      (out_block),
    .out_count      (out_count),
    .out_mf_start   (out_mf_start),
    .out_locked     (out_locked),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // ====================================================================
  // Patterns
  // ====================================================================

  // Alternating bits, then a walking one placed apart in each chain,
  // then a random stream of the chain's own.
  bit   pattern  [PORTS][];
  logic captured [PORTS][];

  function automatic void make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < PORTS; chain++) begin
      pattern[chain]  = new[cycles];
      captured[chain] = new[cycles];
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h2545_F491);
      if (state == 0) state = 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < ALTERNATING) begin
          pattern[chain][cycle] = (cycle + chain) % 2;
        end else if (cycle < ALTERNATING + WALKING) begin
          pattern[chain][cycle] = (cycle - ALTERNATING) == (chain * 5) % WALKING;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endfunction

  // ====================================================================
  // Checks
  // ====================================================================

  // Bit k enters at the edge after cycle k and, through N inverting
  // flops, is seen at the output in cycle k + N, inverted when N is odd.
  function automatic bit arrives(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (captured[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int check_chain(int chain);
    int  delay;
    bit  invert;
    int  first;
    delay  = length[chain];
    invert = length[chain] % 2;
    if (arrives(chain, delay, invert)) begin
      return 0;
    end

    first = -1;
    for (int cycle = delay; cycle < cycles && first < 0; cycle++) begin
      if (captured[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        first = cycle;
      end
    end
    for (int other = 1; other <= cycles - CHECKED_MIN / 2; other++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (arrives(chain, other, polarity)) begin
          $error("scan: chain %0d arrives after %0d cycles%s, expected %0d%s",
                 chain, other, polarity ? " inverted" : "", length[chain],
                 invert ? " inverted" : "");
          return 1;
        end
      end
    end
    $error("scan: chain %0d of length %0d: output %b in cycle %0d where %b was due, and no other length fits",
           chain, length[chain], captured[chain][first], first,
           pattern[chain][first - delay] ^ invert);
    return 1;
  endfunction

  // ====================================================================
  // Shift
  // ====================================================================

  initial begin
    int failures;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $fatal(1, "scan: +chains must give the %0d chains at the ports", PORTS);
    end
    longest = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + CHECKED_MIN;
    make_patterns();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain]         = pattern[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      failures += check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, longest chain %0d", PORTS, cycles, longest);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, PORTS);
    end
    $finish;
  end

endmodule
