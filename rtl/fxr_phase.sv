// ----------------------------------------------------------------------
// fxr_phase.sv    Sigma-delta emit count with latency trim
// ----------------------------------------------------------------------

module fxr_phase
  import fxr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [RATE_BITS-1:0]   rate_word,
  input  logic                   rate_strobe,
  input  logic [EB_PTR_BITS-1:0] fill,
  input  logic                   read_run,
  input  logic                   restart,
  input  logic                   active_sel,
  input  logic [GAP_BITS-1:0]    gap_a,
  input  logic [GAP_BITS-1:0]    gap_b,
  input  logic [GAP_BITS-1:0]    gap_full,

  output logic                   emit_two,
  output logic                   emit_two_next,
  output logic [15:0]            latency,
  output logic                   ratio_ready,
  output logic                   rate_hold,
  output logic                   centre_fail
);

  localparam int PRODUCT_BITS = RATE_BITS + RATIO_BITS;
  localparam int RATE_POINT   = (RATE_BITS - 2) + RATIO_FRAC_BITS;
  localparam int DROP         = RATE_POINT - PHASE_BITS;
  localparam int ERROR_BITS   = 10;
  localparam int P_BITS       = ERROR_BITS + LOOP_I_SHIFT - LOOP_P_SHIFT;
  localparam int I_BITS       = LOOP_I_SHIFT - LOOP_I_LIMIT + 2;
  localparam int TRIM_BITS    = P_BITS + 1;
  localparam int SUM_BITS     = PHASE_BITS + 3;

  localparam logic signed [16:0]         TARGET   = 17'(LATENCY_TARGET);
  localparam logic signed [I_BITS:0]     I_HIGH   = (I_BITS+1)'(1 << (LOOP_I_SHIFT - LOOP_I_LIMIT));
  localparam logic signed [I_BITS:0]     I_LOW    = -I_HIGH;
  localparam logic signed [TRIM_BITS:0]  T_HIGH   = (TRIM_BITS+1)'(1 << (LOOP_I_SHIFT - LOOP_TRIM_LIMIT));
  localparam logic signed [TRIM_BITS:0]  T_LOW    = -T_HIGH;
  localparam logic signed [SUM_BITS-1:0] SUM_HIGH = SUM_BITS'({PHASE_BITS{1'b1}});

  // ----------------------------------------------------------------------
  // Crunch ratio
  // ----------------------------------------------------------------------

  logic [RATIO_BITS-1:0] ratio;
  logic [GAP_BITS-1:0]   gap_active;

  assign gap_active = active_sel ? gap_b : gap_a;

  fxr_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .numerator   (gap_full + 1'b1),
    .denominator (gap_active + 1'b1),
    .ratio       (ratio),
    .ready       (ratio_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_fail <= 1'b0;
    end else if (ratio_ready) begin
      centre_fail <= (ratio > RATIO_BITS'(CENTRE_MAX_RATIO));
    end
  end

  // ----------------------------------------------------------------------
  // Shared multiplier: fill x ratio every cycle, rate x ratio on demand
  // ----------------------------------------------------------------------

  logic                       rate_pending;
  logic                       rate_issue;
  logic [2:0]                 rate_tag;
  logic [RATE_BITS-1:0]       operand_a;
  logic [PRODUCT_BITS-1:DROP] product;

  assign rate_issue = rate_pending && ratio_ready && !restart;
  assign operand_a  = rate_issue ? rate_word : RATE_BITS'(fill);

  fxr_multiplier #(
    .A_BITS (RATE_BITS),
    .B_BITS (RATIO_BITS),
    .DROP   (DROP)
  ) u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (ratio),
    .product   (product)
  );

  // A change drops rate words and products from before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_pending <= 1'b0;
      rate_tag     <= 3'b000;
      rate_hold    <= 1'b0;
    end else begin
      rate_pending <= rate_strobe || (rate_pending && !rate_issue && !restart);
      rate_tag     <= restart ? 3'b000 : {rate_tag[1:0], rate_issue};
      if (restart) begin
        rate_hold <= 1'b1;
      end else if (rate_tag[2]) begin
        rate_hold <= 1'b0;
      end
    end
  end

  // Feed-forward increment, output rate less one, held in [0, 1)
  logic [PHASE_BITS-1:0]              feed_forward;
  logic [PHASE_BITS-1:0]              feed_product;
  logic [PRODUCT_BITS-RATE_POINT-1:0] rate_whole;

  assign rate_whole = product[PRODUCT_BITS-1:RATE_POINT];

  always_comb begin
    if (rate_whole == '0) begin
      feed_product = '0;
    end else if (rate_whole == (PRODUCT_BITS-RATE_POINT)'(1)) begin
      feed_product = product[RATE_POINT-1 -: PHASE_BITS];
    end else begin
      feed_product = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_forward <= PHASE_DEFAULT;
    end else if (rate_tag[2] && !restart) begin
      feed_forward <= feed_product;
    end
  end

  // Latency in output positions, saturated
  logic [PRODUCT_BITS-RATIO_FRAC_BITS-1:0] latency_whole;

  assign latency_whole = product[PRODUCT_BITS-1:RATIO_FRAC_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= '0;
    end else if (!rate_tag[2]) begin
      latency <= (latency_whole[PRODUCT_BITS-RATIO_FRAC_BITS-1:16] != '0) ? 16'hFFFF : latency_whole[15:0];
    end
  end

  // ----------------------------------------------------------------------
  // Proportional-integral trim on the latency, in units of 2^-LOOP_I_SHIFT
  // ----------------------------------------------------------------------

  logic signed [16:0]           error_wide;
  logic signed [ERROR_BITS-1:0] error;
  logic signed [P_BITS-1:0]     proportional;
  logic signed [I_BITS-1:0]     integral;
  logic signed [I_BITS:0]       integral_sum;
  logic signed [TRIM_BITS-1:0]  trim;
  logic signed [TRIM_BITS:0]    trim_sum;

  assign error_wide = signed'({1'b0, latency}) - TARGET;

  always_comb begin
    if (error_wide > 17'sd511) begin
      error = 10'sd511;
    end else if (error_wide < -17'sd512) begin
      error = -10'sd512;
    end else begin
      error = error_wide[ERROR_BITS-1:0];
    end
  end

  assign proportional = P_BITS'(error) <<< (LOOP_I_SHIFT - LOOP_P_SHIFT);
  assign integral_sum = (I_BITS+1)'(integral) + (I_BITS+1)'(error);
  assign trim_sum     = (TRIM_BITS+1)'(proportional) + (TRIM_BITS+1)'(integral);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (read_run && !rate_hold) begin
      if (integral_sum > I_HIGH) begin
        integral <= I_HIGH[I_BITS-1:0];
      end else if (integral_sum < I_LOW) begin
        integral <= I_LOW[I_BITS-1:0];
      end else begin
        integral <= integral_sum[I_BITS-1:0];
      end
    end
  end

  // The trim is kept within 0.23% of the rate, so a demapper burst
  // fills the buffer to its limit instead of speeding up the output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim <= '0;
    end else if (!read_run) begin
      trim <= '0;
    end else if (trim_sum > T_HIGH) begin
      trim <= T_HIGH[TRIM_BITS-1:0];
    end else if (trim_sum < T_LOW) begin
      trim <= T_LOW[TRIM_BITS-1:0];
    end else begin
      trim <= trim_sum[TRIM_BITS-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Increment and sigma-delta accumulator
  // ----------------------------------------------------------------------

  logic [PHASE_BITS-1:0]      increment;
  logic signed [SUM_BITS-1:0] increment_sum;
  logic [PHASE_BITS-1:0]      accumulator;
  logic [PHASE_BITS:0]        accumulator_sum;

  assign increment_sum   = signed'({3'b000, feed_forward}) + (SUM_BITS'(trim) <<< (PHASE_BITS - LOOP_I_SHIFT));
  assign accumulator_sum = {1'b0, accumulator} + {1'b0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= PHASE_DEFAULT;
    end else if (!rate_hold) begin
      if (increment_sum < 0) begin
        increment <= '0;
      end else if (increment_sum > SUM_HIGH) begin
        increment <= '1;
      end else begin
        increment <= increment_sum[PHASE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator   <= '0;
      emit_two_next <= 1'b0;
      emit_two      <= 1'b0;
    end else begin
      accumulator   <= accumulator_sum[PHASE_BITS-1:0];
      emit_two_next <= accumulator_sum[PHASE_BITS];
      emit_two      <= emit_two_next;
    end
  end

endmodule
