// ----------------------------------------------------------------------
// fxr_top.sv    Four reconstructors, deskew and ring stop
// ----------------------------------------------------------------------

module fxr_top
  import fxr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Demapper
  input  logic [527:0] dmp_block,
  input  logic [7:0]   dmp_count,
  input  logic [95:0]  dmp_rate,
  input  logic [3:0]   dmp_rate_valid,

  // Demux
  output logic [527:0] dmx_block,
  output logic [1:0]   dmx_count,
  output logic [1:0]   dmx_mf_start,
  output logic         dmx_aligned,

  // Register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic       core_sync_rst_n;
  logic       ring_sync_rst_n;
  logic [3:0] recon_rst_n;
  logic       top_rst_n;

  fxr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  fxr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // One retiming flop per partition, placed at its reset pin, and one for
  // the top's own logic, so that all leave reset in the same cycle. The
  // five are equal by design and must not be merged by synthesis.
  always_ff @(posedge clk) begin
    recon_rst_n <= {4{core_sync_rst_n}};
    top_rst_n   <= core_sync_rst_n;
  end

  // ====================================================================
  // Partitions
  // ====================================================================

  logic [3:0][131:0] recon_block;
  logic [3:0][1:0]   recon_count;
  logic [3:0][1:0]   recon_mf_start;
  logic [3:0]        recon_locked;
  logic [4:0]        bus_req;
  logic              bus_write;
  logic [7:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic [4:0]        bus_ack;
  logic [4:0][31:0]  bus_rdata;

  // Partition i takes scan chains [i*4 +: 4]
  fxr_recon u_recon_0 (
    .clk            (clk),
    .rst_n          (recon_rst_n[0]),
    .dmp_block      (dmp_block[131:0]),
    .dmp_count      (dmp_count[1:0]),
    .dmp_rate       (dmp_rate[23:0]),
    .dmp_rate_valid (dmp_rate_valid[0]),
    .out_block      (recon_block[0]),
    .out_count      (recon_count[0]),
    .out_mf_start   (recon_mf_start[0]),
    .out_locked     (recon_locked[0]),
    .reg_req        (bus_req[1]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ack        (bus_ack[1]),
    .reg_rdata      (bus_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  fxr_recon u_recon_1 (
    .clk            (clk),
    .rst_n          (recon_rst_n[1]),
    .dmp_block      (dmp_block[263:132]),
    .dmp_count      (dmp_count[3:2]),
    .dmp_rate       (dmp_rate[47:24]),
    .dmp_rate_valid (dmp_rate_valid[1]),
    .out_block      (recon_block[1]),
    .out_count      (recon_count[1]),
    .out_mf_start   (recon_mf_start[1]),
    .out_locked     (recon_locked[1]),
    .reg_req        (bus_req[2]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ack        (bus_ack[2]),
    .reg_rdata      (bus_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  fxr_recon u_recon_2 (
    .clk            (clk),
    .rst_n          (recon_rst_n[2]),
    .dmp_block      (dmp_block[395:264]),
    .dmp_count      (dmp_count[5:4]),
    .dmp_rate       (dmp_rate[71:48]),
    .dmp_rate_valid (dmp_rate_valid[2]),
    .out_block      (recon_block[2]),
    .out_count      (recon_count[2]),
    .out_mf_start   (recon_mf_start[2]),
    .out_locked     (recon_locked[2]),
    .reg_req        (bus_req[3]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ack        (bus_ack[3]),
    .reg_rdata      (bus_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  fxr_recon u_recon_3 (
    .clk            (clk),
    .rst_n          (recon_rst_n[3]),
    .dmp_block      (dmp_block[527:396]),
    .dmp_count      (dmp_count[7:6]),
    .dmp_rate       (dmp_rate[95:72]),
    .dmp_rate_valid (dmp_rate_valid[3]),
    .out_block      (recon_block[3]),
    .out_count      (recon_count[3]),
    .out_mf_start   (recon_mf_start[3]),
    .out_locked     (recon_locked[3]),
    .reg_req        (bus_req[4]),
    .reg_write      (bus_write),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ack        (bus_ack[4]),
    .reg_rdata      (bus_rdata[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // ====================================================================
  // Deskew
  // ====================================================================

  logic [3:0]        slice_locked;
  logic              slice_clear;
  logic [3:0]        slice_write_enable;
  logic [1:0]        read_count;
  logic [3:0][8:0]   slice_fill;
  logic [3:0]        slice_fill_one;
  logic [3:0]        slice_fill_two;
  logic [3:0]        slice_recorded;
  logic [3:0][131:0] slice_block;
  logic [3:0][1:0]   slice_mf_start;
  logic [3:0][1:0]   slice_parity_error;
  logic              inject_parity;

  fxr_deskew u_deskew_0 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .out_block         (recon_block[0]),
    .out_count         (recon_count[0]),
    .out_mf_start      (recon_mf_start[0]),
    .out_locked        (recon_locked[0]),
    .locked            (slice_locked[0]),
    .clear             (slice_clear),
    .write_enable      (slice_write_enable[0]),
    .inject_parity     (inject_parity),
    .read_count        (read_count),
    .fill              (slice_fill[0]),
    .fill_one          (slice_fill_one[0]),
    .fill_two          (slice_fill_two[0]),
    .recorded          (slice_recorded[0]),
    .lane_block        (slice_block[0]),
    .lane_mf_start     (slice_mf_start[0]),
    .lane_parity_error (slice_parity_error[0])
  );

  fxr_deskew u_deskew_1 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .out_block         (recon_block[1]),
    .out_count         (recon_count[1]),
    .out_mf_start      (recon_mf_start[1]),
    .out_locked        (recon_locked[1]),
    .locked            (slice_locked[1]),
    .clear             (slice_clear),
    .write_enable      (slice_write_enable[1]),
    .inject_parity     (1'b0),
    .read_count        (read_count),
    .fill              (slice_fill[1]),
    .fill_one          (slice_fill_one[1]),
    .fill_two          (slice_fill_two[1]),
    .recorded          (slice_recorded[1]),
    .lane_block        (slice_block[1]),
    .lane_mf_start     (slice_mf_start[1]),
    .lane_parity_error (slice_parity_error[1])
  );

  fxr_deskew u_deskew_2 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .out_block         (recon_block[2]),
    .out_count         (recon_count[2]),
    .out_mf_start      (recon_mf_start[2]),
    .out_locked        (recon_locked[2]),
    .locked            (slice_locked[2]),
    .clear             (slice_clear),
    .write_enable      (slice_write_enable[2]),
    .inject_parity     (1'b0),
    .read_count        (read_count),
    .fill              (slice_fill[2]),
    .fill_one          (slice_fill_one[2]),
    .fill_two          (slice_fill_two[2]),
    .recorded          (slice_recorded[2]),
    .lane_block        (slice_block[2]),
    .lane_mf_start     (slice_mf_start[2]),
    .lane_parity_error (slice_parity_error[2])
  );

  fxr_deskew u_deskew_3 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .out_block         (recon_block[3]),
    .out_count         (recon_count[3]),
    .out_mf_start      (recon_mf_start[3]),
    .out_locked        (recon_locked[3]),
    .locked            (slice_locked[3]),
    .clear             (slice_clear),
    .write_enable      (slice_write_enable[3]),
    .inject_parity     (1'b0),
    .read_count        (read_count),
    .fill              (slice_fill[3]),
    .fill_one          (slice_fill_one[3]),
    .fill_two          (slice_fill_two[3]),
    .recorded          (slice_recorded[3]),
    .lane_block        (slice_block[3]),
    .lane_mf_start     (slice_mf_start[3]),
    .lane_parity_error (slice_parity_error[3])
  );

  // ====================================================================
  // Alignment
  // ====================================================================

  logic       realign_request;
  logic [8:0] skew;
  logic       realign_event;
  logic [3:0] parity_event_count;

  fxr_align u_align (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .out_locked         (slice_locked),
    .fill               (slice_fill),
    .fill_one           (slice_fill_one),
    .fill_two           (slice_fill_two),
    .recorded           (slice_recorded),
    .lane_block         (slice_block),
    .lane_mf_start      (slice_mf_start),
    .lane_parity_error  (slice_parity_error),
    .slice_clear        (slice_clear),
    .slice_write_enable (slice_write_enable),
    .read_count         (read_count),
    .realign_request    (realign_request),
    .skew               (skew),
    .realign_event      (realign_event),
    .parity_event_count (parity_event_count),
    .dmx_block          (dmx_block),
    .dmx_count          (dmx_count),
    .dmx_mf_start       (dmx_mf_start),
    .dmx_aligned        (dmx_aligned)
  );

  // ====================================================================
  // Registers and ring stop
  // ====================================================================

  fxr_top_regs u_top_regs (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .reg_req            (bus_req[0]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr),
    .reg_wdata          (bus_wdata),
    .reg_ack            (bus_ack[0]),
    .reg_rdata          (bus_rdata[0]),
    .aligned            (dmx_aligned),
    .out_locked         (slice_locked),
    .recorded           (slice_recorded),
    .skew               (skew),
    .fill               (slice_fill),
    .realign_event      (realign_event),
    .parity_event_count (parity_event_count),
    .realign_request    (realign_request),
    .inject_parity      (inject_parity)
  );

  fxr_ring_stop u_ring_stop (
    .clk             (clk),
    .core_rst_n      (top_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sop     (ring_in_sop),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sop    (ring_out_sop),
    .ring_out_data   (ring_out_data),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata)
  );

  // Top chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

endmodule
