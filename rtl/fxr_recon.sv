// ----------------------------------------------------------------------
// fxr_recon.sv    Crunched-instance reconstructor partition
// ----------------------------------------------------------------------

module fxr_recon
  import fxr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [131:0] dmp_block,
  input  logic [1:0]   dmp_count,
  input  logic [23:0]  dmp_rate,
  input  logic         dmp_rate_valid,

  output logic [131:0] out_block,
  output logic [1:0]   out_count,
  output logic [1:0]   out_mf_start,
  output logic         out_locked,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // ----------------------------------------------------------------------
  // Input stage and overhead locator
  // ----------------------------------------------------------------------

  logic [131:0]         rx_block;
  logic [1:0]           rx_count;
  logic [1:0]           rx_parity;
  logic [1:0]           rx_overhead;
  logic [RATE_BITS-1:0] rate_word;
  logic                 rate_strobe;

  fxr_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dmp_block      (dmp_block),
    .dmp_count      (dmp_count),
    .dmp_rate       (dmp_rate),
    .dmp_rate_valid (dmp_rate_valid),
    .rx_block       (rx_block),
    .rx_count       (rx_count),
    .rx_parity      (rx_parity),
    .rx_overhead    (rx_overhead),
    .rate_word      (rate_word),
    .rate_strobe    (rate_strobe)
  );

  logic [GAP_BITS-1:0]     gap_a;
  logic [GAP_BITS-1:0]     gap_b;
  logic [GAP_BITS-1:0]     gap_full;
  logic [SPACING_BITS-1:0] spacing;
  logic [SPACING_BITS-1:0] last_round;
  logic [SLOTS-1:0]        mask_a;
  logic [SLOTS-1:0]        mask_b;

  fxr_period u_period (
    .clk        (clk),
    .rst_n      (rst_n),
    .spacing    (spacing),
    .mask_a     (mask_a),
    .mask_b     (mask_b),
    .last_round (last_round),
    .gap_a      (gap_a),
    .gap_b      (gap_b),
    .gap_full   (gap_full)
  );

  logic [131:0] wr_block;
  logic [1:0]   wr_count;
  logic [1:0]   wr_parity;
  logic [1:0]   wr_mark;
  logic         frame_lock;
  logic         mf_lock;
  logic         rx_c;
  logic         rx_cr;
  logic         rx_ca;
  logic [1:0]   lock_loss;
  logic [1:0]   oh_found;

  fxr_oh_locator u_locator (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_block    (rx_block),
    .rx_count    (rx_count),
    .rx_parity   (rx_parity),
    .rx_overhead (rx_overhead),
    .gap_a       (gap_a),
    .gap_b       (gap_b),
    .wr_block    (wr_block),
    .wr_count    (wr_count),
    .wr_parity   (wr_parity),
    .wr_mark     (wr_mark),
    .frame_lock  (frame_lock),
    .mf_lock     (mf_lock),
    .rx_c        (rx_c),
    .rx_cr       (rx_cr),
    .rx_ca       (rx_ca),
    .lock_loss   (lock_loss),
    .oh_found    (oh_found)
  );

  // ----------------------------------------------------------------------
  // Elastic buffer and centring
  // ----------------------------------------------------------------------

  logic                      inject_parity;
  logic [EB_PTR_BITS-1:0]    emit_ptr;
  logic                      fetch_hold;
  logic [EB_PTR_BITS-1:0]    idle_ptr;
  logic [EB_PTR_BITS-1:0]    write_done;
  logic [EB_PTR_BITS-1:0]    emit_done;
  logic                      record_hit;
  logic [EB_PTR_BITS-1:0]    record_addr;
  logic [QUEUE_SLOTS*67-1:0] queue_data;
  logic [EB_PTR_BITS-1:0]    arrived_ptr;

  fxr_ebuf u_ebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_block      (wr_block),
    .wr_count      (wr_count),
    .wr_parity     (wr_parity),
    .wr_mark       (wr_mark),
    .inject_parity (inject_parity),
    .emit_ptr      (emit_ptr),
    .fetch_hold    (fetch_hold),
    .hold_ptr      (idle_ptr),
    .write_done    (write_done),
    .emit_done     (emit_done),
    .record_hit    (record_hit),
    .record_addr   (record_addr),
    .queue_data    (queue_data),
    .arrived_ptr   (arrived_ptr)
  );

  logic                 read_run;
  logic                 run_next;
  logic                 start;
  logic [EB_PTR_BITS-1:0] fill;
  logic                 breach_event;
  logic [15:0]          latency;
  logic                 ratio_ready;
  logic                 centre_fail;
  logic                 misplace;
  logic                 underrun;
  logic                 recentre;

  fxr_centre u_centre (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_done   (write_done),
    .emit_done    (emit_done),
    .record_hit   (record_hit),
    .record_addr  (record_addr),
    .mf_lock      (mf_lock),
    .latency      (latency),
    .ratio_ready  (ratio_ready),
    .centre_fail  (centre_fail),
    .misplace     (misplace),
    .underrun     (underrun),
    .recentre     (recentre),
    .read_run     (read_run),
    .run_next     (run_next),
    .start        (start),
    .idle_ptr     (idle_ptr),
    .fetch_hold   (fetch_hold),
    .fill         (fill),
    .breach_event (breach_event)
  );

  // ----------------------------------------------------------------------
  // Phase generator and mask select
  // ----------------------------------------------------------------------

  logic mask_sel;
  logic active_sel;
  logic select_changed;
  logic spacing_written;
  logic mask_a_written;
  logic mask_b_written;
  logic emit_two;
  logic emit_two_next;
  logic rate_hold;

  fxr_mask_select u_mask_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .mask_sel       (mask_sel),
    .active_sel     (active_sel),
    .select_changed (select_changed)
  );

  fxr_phase u_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .rate_word     (rate_word),
    .rate_strobe   (rate_strobe),
    .fill          (fill),
    .read_run      (read_run),
    .restart       (select_changed || spacing_written || mask_a_written || mask_b_written),
    .active_sel    (active_sel),
    .gap_a         (gap_a),
    .gap_b         (gap_b),
    .gap_full      (gap_full),
    .emit_two      (emit_two),
    .emit_two_next (emit_two_next),
    .latency       (latency),
    .ratio_ready   (ratio_ready),
    .rate_hold     (rate_hold),
    .centre_fail   (centre_fail)
  );

  // ----------------------------------------------------------------------
  // Position predictor and output assembler
  // ----------------------------------------------------------------------

  logic                   lane_run;
  logic                   lane_two;
  logic [1:0]             lane_take;
  logic [1:0]             lane_overhead;
  logic [1:0]             lane_mf_start;
  logic [EB_PTR_BITS-1:0] lane_ptr;
  logic                   mf_next;

  fxr_position u_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .emit_two      (emit_two),
    .emit_two_next (emit_two_next),
    .active_sel    (active_sel),
    .mask_a        (mask_a),
    .mask_b        (mask_b),
    .last_round    (last_round),
    .read_run      (read_run),
    .run_next      (run_next),
    .start         (start),
    .idle_ptr      (idle_ptr),
    .emit_ptr      (emit_ptr),
    .lane_run      (lane_run),
    .lane_two      (lane_two),
    .lane_take     (lane_take),
    .lane_overhead (lane_overhead),
    .lane_mf_start (lane_mf_start),
    .lane_ptr      (lane_ptr),
    .mf_next       (mf_next)
  );

  logic [1:0] parity_errors;
  logic       tx_c;

  fxr_assembler u_assembler (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_run      (lane_run),
    .lane_two      (lane_two),
    .lane_take     (lane_take),
    .lane_overhead (lane_overhead),
    .lane_mf_start (lane_mf_start),
    .lane_ptr      (lane_ptr),
    .queue_data    (queue_data),
    .arrived_ptr   (arrived_ptr),
    .out_block     (out_block),
    .out_count     (out_count),
    .out_mf_start  (out_mf_start),
    .out_locked    (out_locked),
    .parity_errors (parity_errors),
    .misplace      (misplace),
    .underrun      (underrun),
    .tx_c          (tx_c)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic [11:0] status;

  assign status = {centre_fail, rate_hold, ratio_ready, tx_c, mf_next, rx_ca, rx_cr, rx_c, active_sel, out_locked, mf_lock, frame_lock};

  fxr_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .mask_sel        (mask_sel),
    .inject_parity   (inject_parity),
    .recentre        (recentre),
    .restart_hold    (!run_next && rate_hold),
    .spacing         (spacing),
    .mask_a          (mask_a),
    .mask_b          (mask_b),
    .spacing_written (spacing_written),
    .mask_a_written  (mask_a_written),
    .mask_b_written  (mask_b_written),
    .status          (status),
    .fill            (fill),
    .latency         (latency),
    .rate_word       (rate_word),
    .lock_loss       (lock_loss),
    .breach          ({1'b0, breach_event}),
    .parity_errors   (parity_errors),
    .misplace        ({1'b0, misplace}),
    .oh_found        (oh_found),
    .rx_blocks       (rx_count)
  );

endmodule
