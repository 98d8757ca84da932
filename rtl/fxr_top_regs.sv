// ----------------------------------------------------------------------
// fxr_top_regs.sv    Top control and status registers
// ----------------------------------------------------------------------

module fxr_top_regs
  import fxr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Register bus
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  // Status and events
  input  logic            aligned,
  input  logic [3:0]      out_locked,
  input  logic [3:0]      recorded,
  input  logic [8:0]      skew,
  input  logic [3:0][8:0] fill,
  input  logic            realign_event,
  input  logic [3:0]      parity_event_count,

  // Control pulses
  output logic            realign_request,
  output logic            inject_parity
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_SKEW    = 8'h03;
  localparam logic [7:0] ADDR_REALIGN = 8'h04;
  localparam logic [7:0] ADDR_PARITY  = 8'h05;
  localparam logic [7:0] ADDR_FILL0   = 8'h06;
  localparam logic [7:0] ADDR_FILL1   = 8'h07;
  localparam logic [7:0] ADDR_FILL2   = 8'h08;
  localparam logic [7:0] ADDR_FILL3   = 8'h09;

  // ====================================================================
  // Request stage
  // ====================================================================

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  logic write_strobe;
  logic ctrl_write;
  logic realign_write;
  logic parity_write;

  assign write_strobe  = req_q && write_q;
  assign ctrl_write    = write_strobe && (addr_q == ADDR_CTRL);
  assign realign_write = write_strobe && (addr_q == ADDR_REALIGN);
  assign parity_write  = write_strobe && (addr_q == ADDR_PARITY);

  // ====================================================================
  // Control pulses
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_request <= 1'b0;
      inject_parity   <= 1'b0;
    end else begin
      realign_request <= ctrl_write && wdata_q[0];
      inject_parity   <= ctrl_write && wdata_q[1];
    end
  end

  // ====================================================================
  // Event counters
  // ====================================================================

  logic [31:0] realign_count;
  logic [31:0] parity_count;

  // A write wins over an event in the same cycle
  fxr_top_counter u_realign_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (realign_write),
    .wdata     (wdata_q),
    .increment ({3'd0, realign_event}),
    .value     (realign_count)
  );

  fxr_top_counter u_parity_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (parity_write),
    .wdata     (wdata_q),
    .increment (parity_event_count),
    .value     (parity_count)
  );

  // ====================================================================
  // Read data
  // ====================================================================

  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:      read_value = TOP_ID;
      ADDR_STATUS:  read_value = {23'd0, recorded, out_locked, aligned};
      ADDR_SKEW:    read_value = {23'd0, skew};
      ADDR_REALIGN: read_value = realign_count;
      ADDR_PARITY:  read_value = parity_count;
      ADDR_FILL0:   read_value = {23'd0, fill[0]};
      ADDR_FILL1:   read_value = {23'd0, fill[1]};
      ADDR_FILL2:   read_value = {23'd0, fill[2]};
      ADDR_FILL3:   read_value = {23'd0, fill[3]};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= req_q;
      reg_rdata <= (req_q && !write_q) ? read_value : 32'd0;
    end
  end

endmodule
