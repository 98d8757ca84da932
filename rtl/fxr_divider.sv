// ----------------------------------------------------------------------
// fxr_divider.sv    Sequential restoring divider for the crunch ratio
// ----------------------------------------------------------------------

module fxr_divider
  import fxr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  restart,
  input  logic [GAP_BITS-1:0]   numerator,
  input  logic [GAP_BITS-1:0]   denominator,

  output logic [RATIO_BITS-1:0] ratio,
  output logic                  ready
);

  // Operands settle for LOAD_STEP cycles after a restart
  localparam int LOAD_STEP = 3;
  localparam int LAST_STEP = LOAD_STEP + RATIO_BITS;

  logic [5:0]            step;
  logic                  busy;
  logic [GAP_BITS-1:0]   divisor;
  logic [GAP_BITS-1:0]   remainder;
  logic [RATIO_BITS-1:0] shifter;
  logic [GAP_BITS:0]     partial;
  logic [GAP_BITS:0]     difference;

  // One quotient bit a step
  assign partial    = {remainder, shifter[RATIO_BITS-1]};
  assign difference = partial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step  <= 6'd0;
      busy  <= 1'b1;
      ready <= 1'b0;
    end else if (restart) begin
      step  <= 6'd0;
      busy  <= 1'b1;
      ready <= 1'b0;
    end else if (busy) begin
      step  <= step + 6'd1;
      busy  <= (step != 6'(LAST_STEP));
      ready <= (step == 6'(LAST_STEP));
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step == 6'(LOAD_STEP))) begin
      divisor   <= denominator;
      remainder <= '0;
      shifter   <= {numerator, {RATIO_FRAC_BITS{1'b0}}};
    end else if (busy) begin
      remainder <= difference[GAP_BITS] ? partial[GAP_BITS-1:0] : difference[GAP_BITS-1:0];
      shifter   <= {shifter[RATIO_BITS-2:0], !difference[GAP_BITS]};
    end
  end

  // Quotient held until the next division ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= RATIO_BITS'(1) << RATIO_FRAC_BITS;
    end else if (busy && (step == 6'(LAST_STEP))) begin
      ratio <= {shifter[RATIO_BITS-2:0], !difference[GAP_BITS]};
    end
  end

endmodule
