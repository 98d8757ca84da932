// ----------------------------------------------------------------------
// fxr_multiplier.sv    Three-stage pipelined multiplier
// ----------------------------------------------------------------------

module fxr_multiplier #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 31,
  parameter int DROP   = 14
) (
  input  logic                          clk,
  input  logic [A_BITS-1:0]             operand_a,
  input  logic [B_BITS-1:0]             operand_b,
  output logic [A_BITS+B_BITS-1:DROP]   product
);

  // B is cut into quarters. The low DROP bits of the product are not
  // kept, which must lie between one and two quarters.
  localparam int CHUNK   = (B_BITS + 3) / 4;
  localparam int LAST    = B_BITS - 3 * CHUNK;
  localparam int P_BITS  = A_BITS + CHUNK;
  localparam int T_BITS  = A_BITS + LAST;
  localparam int H_BITS  = A_BITS + CHUNK + LAST;
  localparam int L_BITS  = P_BITS - (DROP - CHUNK);
  localparam int AB_BITS = A_BITS + B_BITS;

  logic [P_BITS-1:0]  part_0;
  logic [A_BITS-1:0]  part_0_high;
  logic [P_BITS-1:0]  part_1;
  logic [P_BITS-1:0]  part_2;
  logic [T_BITS-1:0]  part_3;
  logic [P_BITS-1:0]  low_pair;
  logic [L_BITS-1:0]  sum_low;
  logic [H_BITS-1:0]  sum_high;

  assign part_0 = P_BITS'(operand_a) * P_BITS'(operand_b[CHUNK-1:0]);

  // Four partial products of one quarter of B each
  always_ff @(posedge clk) begin
    part_0_high <= part_0[P_BITS-1:CHUNK];
    part_1      <= P_BITS'(operand_a) * P_BITS'(operand_b[CHUNK +: CHUNK]);
    part_2      <= P_BITS'(operand_a) * P_BITS'(operand_b[2*CHUNK +: CHUNK]);
    part_3      <= T_BITS'(operand_a) * T_BITS'(operand_b[B_BITS-1:3*CHUNK]);
  end

  // Pairs, the low pair from bit CHUNK up
  assign low_pair = P_BITS'(part_0_high) + part_1;

  always_ff @(posedge clk) begin
    sum_low  <= low_pair[P_BITS-1:DROP-CHUNK];
    sum_high <= H_BITS'(part_2) + (H_BITS'(part_3) << CHUNK);
  end

  // Product from bit DROP up
  always_ff @(posedge clk) begin
    product <= (AB_BITS-DROP)'(sum_low) + ((AB_BITS-DROP)'(sum_high) << (2*CHUNK - DROP));
  end

endmodule
