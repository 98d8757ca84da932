// ----------------------------------------------------------------------
// fxr_period.sv    Overhead gaps from the masks and spacing
// ----------------------------------------------------------------------

module fxr_period
  import fxr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [SPACING_BITS-1:0] spacing,
  input  logic [SLOTS-1:0]        mask_a,
  input  logic [SLOTS-1:0]        mask_b,

  output logic [SPACING_BITS-1:0] last_round,
  output logic [GAP_BITS-1:0]     gap_a,
  output logic [GAP_BITS-1:0]     gap_b,
  output logic [GAP_BITS-1:0]     gap_full
);

  logic [4:0] available_a;
  logic [4:0] available_b;
  logic [4:0] count_a;
  logic [4:0] count_b;

  // Available slots per mask
  always_comb begin
    count_a = '0;
    count_b = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count_a = count_a + {4'd0, !mask_a[slot]};
      count_b = count_b + {4'd0, !mask_b[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_a <= 5'd20;
      available_b <= 5'd20;
      last_round  <= SPACING_BITS'(SPACING_STD - 1);
    end else begin
      available_a <= count_a;
      available_b <= count_b;
      last_round  <= spacing - 1'b1;
    end
  end

  // Gaps of k x n crunched blocks between overhead blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_a <= GAP_BITS'(SLOTS * SPACING_STD);
      gap_b <= GAP_BITS'(SLOTS * SPACING_STD);
    end else begin
      gap_a <= GAP_BITS'(available_a * last_round) + GAP_BITS'(available_a);
      gap_b <= GAP_BITS'(available_b * last_round) + GAP_BITS'(available_b);
    end
  end

  // Full-rate gap of 20 x n, read only when the divider loads
  assign gap_full = GAP_BITS'(5'd20 * last_round) + GAP_BITS'(5'd20);

endmodule
