// ----------------------------------------------------------------------
// fxr_xprop_tb.sv    Unknown control outputs after a minimum reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module fxr_xprop_tb;

  import fxr_pkg::*;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam realtime CLK_PERIOD      = 1.06667;
  localparam realtime RING_PERIOD     = 10.0;
  localparam realtime RESET_NS        = 30.0;
  localparam int      RUN_CYCLES      = 12000;
  localparam int      RESPONSE_WAIT   = 24;
  localparam int      TOP_REGISTERS   = 10;
  localparam int      RECON_REGISTERS = 14;

  int      seed;
  realtime clk_phase;
  realtime ring_phase;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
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
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  fxr_top dut (.*);

  // ====================================================================
  // Clocks and inputs
  // ====================================================================

  // Data inputs stay unknown for the whole run. Qualifiers are idle,
  // so no unknown word is ever taken as valid.
  initial begin
    dmp_block      = 'x;
    dmp_rate       = 'x;
    dmp_count      = '0;
    dmp_rate_valid = '0;
    ring_in_valid  = 1'b0;
    ring_in_sop    = 1'b0;
    ring_in_data   = 'x;
    scan_en        = 1'b0;
    scan_in        = 'x;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk_phase  = ($urandom(seed) % 1000) * CLK_PERIOD / 1000.0;
    ring_phase = ($urandom % 1000) * RING_PERIOD / 1000.0;
    $display("xprop run: seed %0d, reset %.1f ns, clk phase %.3f ns, ring_clk phase %.3f ns",
             seed, RESET_NS, clk_phase, ring_phase);
    fork
      begin
        #(clk_phase);
        forever #(CLK_PERIOD / 2) clk = ~clk;
      end
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // Both resets are asserted from time zero. A reset that starts later
  // would let the unknown reset nets take the else branch of every
  // reset statement first, which clears registers that the reset
  // itself never reaches.
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ====================================================================
  // Output checks
  // ====================================================================

  // Each domain is judged from its second clock edge after its reset
  // falls, when the outputs must hold their reset values.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int failures   = 0;
  bit reads_done = 1'b0;
  int reads      = 0;
  int core_samples;
  int ring_samples;

  initial begin
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (2) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  function automatic void unknown(string name, string value);
    failures++;
    if (failures <= 20) begin
      $error("xprop: %s is %s at %.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(dmx_count))
        unknown("dmx_count", $sformatf("%b", dmx_count));
      if ($isunknown(dmx_mf_start))
        unknown("dmx_mf_start", $sformatf("%b", dmx_mf_start));
      if ($isunknown(dmx_aligned))
        unknown("dmx_aligned", $sformatf("%b", dmx_aligned));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_sop))
        unknown("ring_out_sop", $sformatf("%b", ring_out_sop));
    end
  end

  // ====================================================================
  // Ring accesses
  // ====================================================================

  // The partitions' lock and register acknowledge reach the ports only
  // through the ring, so each one is read back there.
  task automatic send(logic sop, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sop   = sop;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    ring_in_data  = 'x;
  endtask

  task automatic await_word(string what, output logic sop, output logic [31:0] data);
    for (int wait_cycles = 0; wait_cycles < RESPONSE_WAIT; wait_cycles++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        sop  = ring_out_sop;
        data = ring_out_data;
        return;
      end
    end
    failures++;
    $error("xprop: no ring word for %s within %0d ring_clk cycles", what, RESPONSE_WAIT);
    sop  = 1'bx;
    data = 'x;
  endtask

  task automatic read_register(logic [2:0] target, logic [7:0] address, string name);
    logic        sop;
    logic [31:0] header;
    logic [31:0] data;
    send(1'b1, {RING_OP_READ, 4'd0, {1'b0, target}, 2'b00, 9'd0, target, address});
    await_word(name, sop, header);
    if (sop !== 1'b1 || header[31:30] !== RING_OP_RESPONSE || header[21:20] !== RING_OK) begin
      failures++;
      $error("xprop: read of %s answered with sop %b, header %h", name, sop, header);
      return;
    end
    await_word({name, " data"}, sop, data);
    if (sop !== 1'b0 || $isunknown(data)) begin
      failures++;
      $error("xprop: read of %s returned sop %b, data %h", name, sop, data);
      return;
    end
    reads++;
  endtask

  initial begin
    logic        sop;
    logic [31:0] data;

    fork
      @(posedge rst_n);
      @(posedge ring_rst_n);
    join
    repeat (8) @(negedge ring_clk);

    send(1'b1, {RING_OP_ENUMERATE, 4'd0, 4'd0, 2'b00, 9'd0, 3'd0, 8'd0});
    await_word("enumerate", sop, data);
    if (sop !== 1'b1 || data[31:30] !== RING_OP_ENUMERATE || data[29:26] !== 4'd1) begin
      failures++;
      $error("xprop: enumerate came back as sop %b, header %h", sop, data);
    end

    // Top STATUS holds each partition's out_locked in bits 4 to 1, and
    // each partition answers through its own reg_ack.
    for (int address = 0; address < TOP_REGISTERS; address++) begin
      read_register(3'd0, 8'(address), $sformatf("top register %02h", address));
    end
    for (int partition = 0; partition < RECON_COUNT; partition++) begin
      for (int address = 0; address < RECON_REGISTERS; address++) begin
        read_register(3'(partition + 1), 8'(address),
                      $sformatf("partition %0d register %02h", partition, address));
      end
    end
    reads_done = 1'b1;
  end

  // ====================================================================
  // End
  // ====================================================================

  initial begin
    #(RESET_NS);
    fork
      wait (reads_done);
      repeat (RUN_CYCLES) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);
    if (core_samples == 0 || ring_samples == 0) begin
      failures++;
      $error("xprop: no samples taken (core %0d, ring %0d)", core_samples, ring_samples);
    end
    if (!reads_done) begin
      failures++;
      $error("xprop: the ring reads did not finish");
    end
    if (failures == 0) begin
      $display("XPROP PASS: %0d core and %0d ring samples and %0d register reads, nothing unknown",
               core_samples, ring_samples, reads);
    end else begin
      $display("XPROP FAIL: %0d unknown or missing values", failures);
    end
    $finish;
  end

endmodule
