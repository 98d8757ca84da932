// ----------------------------------------------------------------------
// fxr_input.sv    Input registers, parity and overhead detect
// ----------------------------------------------------------------------

module fxr_input
  import fxr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [131:0]         dmp_block,
  input  logic [1:0]           dmp_count,
  input  logic [RATE_BITS-1:0] dmp_rate,
  input  logic                 dmp_rate_valid,

  output logic [131:0]         rx_block,
  output logic [1:0]           rx_count,
  output logic [1:0]           rx_parity,
  output logic [1:0]           rx_overhead,
  output logic [RATE_BITS-1:0] rate_word,
  output logic                 rate_strobe
);

  logic [131:0]         pin_block;
  logic [1:0]           pin_count;
  logic [RATE_BITS-1:0] pin_rate;
  logic                 pin_rate_valid;
  logic                 rate_clk;
  logic [1:0]           lane_parity;
  logic [1:0]           lane_overhead;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_block <= dmp_block;
    pin_rate  <= dmp_rate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_count      <= 2'd0;
      pin_rate_valid <= 1'b0;
    end else begin
      pin_count      <= dmp_count;
      pin_rate_valid <= dmp_rate_valid;
    end
  end

  // Parity and overhead detect per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [65:0] block;

    assign block               = pin_block[lane*66 +: 66];
    assign lane_parity[lane]   = ^block[63:0];
    assign lane_overhead[lane] = (block[65:64] == SH_CTRL) && (block[7:0] == TYPE_OS) && (block[35:32] == OCODE_FLEXE);
  end

  // Second stage
  always_ff @(posedge clk) begin
    rx_block    <= pin_block;
    rx_parity   <= lane_parity;
    rx_overhead <= lane_overhead;
  end

  // A count of 3 is taken as 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count    <= 2'd0;
      rate_strobe <= 1'b0;
    end else begin
      rx_count    <= (pin_count == 2'd3) ? 2'd2 : pin_count;
      rate_strobe <= pin_rate_valid;
    end
  end

  // Last rate word
  fxr_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (pin_rate_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (!rst_n) begin
      rate_word <= '0;
    end else begin
      rate_word <= pin_rate;
    end
  end

endmodule
