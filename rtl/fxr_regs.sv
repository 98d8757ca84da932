// ----------------------------------------------------------------------
// fxr_regs.sv    Partition registers and event counters
// ----------------------------------------------------------------------

module fxr_regs
  import fxr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  output logic                    mask_sel,
  output logic                    inject_parity,
  output logic                    recentre,
  input  logic                    restart_hold,
  output logic [SPACING_BITS-1:0] spacing,
  output logic [SLOTS-1:0]        mask_a,
  output logic [SLOTS-1:0]        mask_b,
  output logic                    spacing_written,
  output logic                    mask_a_written,
  output logic                    mask_b_written,

  input  logic [11:0]             status,
  input  logic [EB_PTR_BITS-1:0]  fill,
  input  logic [15:0]             latency,
  input  logic [RATE_BITS-1:0]    rate_word,

  input  logic [1:0]              lock_loss,
  input  logic [1:0]              breach,
  input  logic [1:0]              parity_errors,
  input  logic [1:0]              misplace,
  input  logic [1:0]              oh_found,
  input  logic [1:0]              rx_blocks
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_SPACING   = 8'h02;
  localparam logic [7:0] ADDR_MASK_A    = 8'h03;
  localparam logic [7:0] ADDR_MASK_B    = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_FILL      = 8'h06;
  localparam logic [7:0] ADDR_RATE      = 8'h07;
  localparam logic [7:0] ADDR_LOCK_LOSS = 8'h08;
  localparam logic [7:0] ADDR_BREACH    = 8'h09;
  localparam logic [7:0] ADDR_PARITY    = 8'h0A;
  localparam logic [7:0] ADDR_MISPLACE  = 8'h0B;
  localparam logic [7:0] ADDR_OH_FOUND  = 8'h0C;
  localparam logic [7:0] ADDR_RX_BLOCKS = 8'h0D;

  // Request registers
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

  // Write strobes
  logic write_any;
  logic write_ctrl;
  logic write_spacing;
  logic write_mask_a;
  logic write_mask_b;

  assign write_any     = req_q && write_q;
  assign write_ctrl    = write_any && (addr_q == ADDR_CTRL);
  assign write_spacing = write_any && (addr_q == ADDR_SPACING);
  assign write_mask_a  = write_any && (addr_q == ADDR_MASK_A);
  assign write_mask_b  = write_any && (addr_q == ADDR_MASK_B);

  // ----------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------

  // The read side is also held in IDLE, as by RECENTRE, until a rate word
  // has followed a restart of the divider, so that a recorded multiframe
  // start cannot centre on the old ratio or run on the old increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_sel        <= 1'b0;
      inject_parity   <= 1'b0;
      recentre        <= 1'b0;
      spacing_written <= 1'b0;
      mask_a_written  <= 1'b0;
      mask_b_written  <= 1'b0;
    end else begin
      mask_sel        <= write_ctrl ? wdata_q[0] : mask_sel;
      inject_parity   <= write_ctrl && wdata_q[1];
      recentre        <= (write_ctrl && wdata_q[2]) || restart_hold;
      spacing_written <= write_spacing;
      mask_a_written  <= write_mask_a;
      mask_b_written  <= write_mask_b;
    end
  end

  logic spacing_clk;
  logic mask_a_clk;
  logic mask_b_clk;

  fxr_clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (write_spacing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  fxr_clock_gate u_mask_a_gate (
    .clk         (clk),
    .enable      (write_mask_a || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_a_clk)
  );

  fxr_clock_gate u_mask_b_gate (
    .clk         (clk),
    .enable      (write_mask_b || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_b_clk)
  );

  // A spacing of 0 is stored as 1
  always_ff @(posedge spacing_clk) begin
    if (!rst_n) begin
      spacing <= SPACING_BITS'(SPACING_STD);
    end else if (wdata_q[SPACING_BITS-1:0] == '0) begin
      spacing <= SPACING_BITS'(1);
    end else begin
      spacing <= wdata_q[SPACING_BITS-1:0];
    end
  end

  always_ff @(posedge mask_a_clk) begin
    if (!rst_n) begin
      mask_a <= '0;
    end else begin
      mask_a <= wdata_q[SLOTS-1:0];
    end
  end

  always_ff @(posedge mask_b_clk) begin
    if (!rst_n) begin
      mask_b <= '0;
    end else begin
      mask_b <= wdata_q[SLOTS-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------

  logic [31:0] count_lock_loss;
  logic [31:0] count_breach;
  logic [31:0] count_parity;
  logic [31:0] count_misplace;
  logic [31:0] count_oh_found;
  logic [31:0] count_rx_blocks;

  fxr_counter u_lock_loss (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (lock_loss),
    .write       (write_any && (addr_q == ADDR_LOCK_LOSS)),
    .write_value (wdata_q),
    .value       (count_lock_loss)
  );

  fxr_counter u_breach (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (breach),
    .write       (write_any && (addr_q == ADDR_BREACH)),
    .write_value (wdata_q),
    .value       (count_breach)
  );

  fxr_counter u_parity (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (parity_errors),
    .write       (write_any && (addr_q == ADDR_PARITY)),
    .write_value (wdata_q),
    .value       (count_parity)
  );

  fxr_counter u_misplace (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (misplace),
    .write       (write_any && (addr_q == ADDR_MISPLACE)),
    .write_value (wdata_q),
    .value       (count_misplace)
  );

  fxr_counter u_oh_found (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (oh_found),
    .write       (write_any && (addr_q == ADDR_OH_FOUND)),
    .write_value (wdata_q),
    .value       (count_oh_found)
  );

  fxr_counter u_rx_blocks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      (rx_blocks),
    .write       (write_any && (addr_q == ADDR_RX_BLOCKS)),
    .write_value (wdata_q),
    .value       (count_rx_blocks)
  );

  // ----------------------------------------------------------------------
  // Read data and acknowledge, two cycles after the request
  // ----------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:        read_value = RECON_ID;
      ADDR_CTRL:      read_value = {31'd0, mask_sel};
      ADDR_SPACING:   read_value = 32'(spacing);
      ADDR_MASK_A:    read_value = 32'(mask_a);
      ADDR_MASK_B:    read_value = 32'(mask_b);
      ADDR_STATUS:    read_value = 32'(status);
      ADDR_FILL:      read_value = {latency, 16'(fill)};
      ADDR_RATE:      read_value = 32'(rate_word);
      ADDR_LOCK_LOSS: read_value = count_lock_loss;
      ADDR_BREACH:    read_value = count_breach;
      ADDR_PARITY:    read_value = count_parity;
      ADDR_MISPLACE:  read_value = count_misplace;
      ADDR_OH_FOUND:  read_value = count_oh_found;
      ADDR_RX_BLOCKS: read_value = count_rx_blocks;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= req_q;
      reg_rdata <= (req_q && !write_q) ? read_value : 32'd0;
    end
  end

endmodule
