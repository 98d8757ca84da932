// ----------------------------------------------------------------------
// fxr_ring_stop.sv    Register ring stop and its clock crossing
// ----------------------------------------------------------------------

module fxr_ring_stop (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_sync_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  // Ring
  input  logic             ring_in_valid,
  input  logic             ring_in_sop,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_sop,
  output logic [31:0]      ring_out_data,

  // Register buses
  output logic [4:0]       bus_req,
  output logic             bus_write,
  output logic [7:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [4:0]       bus_ack,
  input  logic [4:0][31:0] bus_rdata
);

  logic        req;
  logic        ack;
  logic        ready;
  logic        req_sync;
  logic        ack_sync;
  logic        ready_sync;
  logic        cmd_write;
  logic [2:0]  cmd_target;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // ====================================================================
  // Ring side
  // ====================================================================

  fxr_ring_side u_ring_side (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .ack_sync       (ack_sync),
    .ready_sync     (ready_sync),
    .cmd_write      (cmd_write),
    .cmd_target     (cmd_target),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata)
  );

  // ====================================================================
  // Crossings
  // ====================================================================

  fxr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (core_sync_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  fxr_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  fxr_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ready),
    .sync_out (ready_sync)
  );

  // ====================================================================
  // Core side
  // ====================================================================

  fxr_ring_core u_ring_core (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_sync   (req_sync),
    .ack        (ack),
    .ready      (ready),
    .cmd_write  (cmd_write),
    .cmd_target (cmd_target),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

endmodule
