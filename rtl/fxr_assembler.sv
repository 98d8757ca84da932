// ----------------------------------------------------------------------
// fxr_assembler.sv    Output lanes from the prefetch queue
// ----------------------------------------------------------------------

module fxr_assembler
  import fxr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      lane_run,
  input  logic                      lane_two,
  input  logic [1:0]                lane_take,
  input  logic [1:0]                lane_overhead,
  input  logic [1:0]                lane_mf_start,
  input  logic [EB_PTR_BITS-1:0]    lane_ptr,
  input  logic [QUEUE_SLOTS*67-1:0] queue_data,
  input  logic [EB_PTR_BITS-1:0]    arrived_ptr,

  output logic [131:0]              out_block,
  output logic [1:0]                out_count,
  output logic [1:0]                out_mf_start,
  output logic                      out_locked,

  output logic [1:0]                parity_errors,
  output logic                      misplace,
  output logic                      underrun,
  output logic                      tx_c
);

  // ----------------------------------------------------------------------
  // Stage A: pick the buffered blocks
  // ----------------------------------------------------------------------

  logic [QUEUE_BITS-1:0]  index_0;
  logic [QUEUE_BITS-1:0]  index_1;
  logic [EB_PTR_BITS-1:0] have;
  logic [1:0]             needed;
  logic                   short_now;

  assign index_0   = lane_ptr[QUEUE_BITS-1:0];
  assign index_1   = index_0 + QUEUE_BITS'(lane_take[0]);
  assign have      = arrived_ptr - lane_ptr;
  assign needed    = {1'b0, lane_take[0]} + {1'b0, lane_two && lane_take[1]};
  assign short_now = have[EB_PTR_BITS-1] || (have < EB_PTR_BITS'(needed));

  logic [66:0] pick_block [2];
  logic        pick_run;
  logic        pick_two;
  logic        pick_short;
  logic [1:0]  pick_take;
  logic [1:0]  pick_overhead;
  logic [1:0]  pick_mf_start;

  always_ff @(posedge clk) begin
    pick_block[0] <= queue_data[index_0*67 +: 67];
    pick_block[1] <= queue_data[index_1*67 +: 67];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_run      <= 1'b0;
      pick_two      <= 1'b0;
      pick_short    <= 1'b0;
      pick_take     <= 2'b00;
      pick_overhead <= 2'b00;
      pick_mf_start <= 2'b00;
    end else begin
      pick_run      <= lane_run;
      pick_two      <= lane_two;
      pick_short    <= lane_run && short_now;
      pick_take     <= lane_take;
      pick_overhead <= lane_overhead;
      pick_mf_start <= lane_mf_start;
    end
  end

  // ----------------------------------------------------------------------
  // Stage B: checks and output registers
  // ----------------------------------------------------------------------

  logic [1:0] parity_bad;
  logic [1:0] is_overhead;
  logic       abort;
  logic       live_0;
  logic       live_1;
  logic       misplace_0;
  logic       misplace_1;
  logic       good_0;
  logic       good_1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assign parity_bad[lane]  = ^pick_block[lane][63:0] ^ pick_block[lane][66];
    assign is_overhead[lane] = (pick_block[lane][65:64] == SH_CTRL) && (pick_block[lane][7:0] == TYPE_OS) && (pick_block[lane][35:32] == OCODE_FLEXE);
  end

  // Lane 1 is dropped behind a misplaced lane 0
  assign live_0     = pick_run && !abort && !pick_short;
  assign misplace_0 = live_0 && pick_overhead[0] && !is_overhead[0];
  assign live_1     = live_0 && pick_two && !misplace_0;
  assign misplace_1 = live_1 && pick_overhead[1] && !is_overhead[1];
  assign good_0     = live_0 && pick_take[0] && !parity_bad[0] && !misplace_0;
  assign good_1     = live_1 && pick_take[1] && !parity_bad[1] && !misplace_1;

  // Error blocks until the read side is back in IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else if (!pick_run) begin
      abort <= 1'b0;
    end else if (misplace_0 || misplace_1 || pick_short) begin
      abort <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    out_block[65:0]   <= good_0 ? pick_block[0][65:0] : ERROR_BLOCK;
    out_block[131:66] <= good_1 ? pick_block[1][65:0] : ERROR_BLOCK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count    <= 2'd0;
      out_mf_start <= 2'b00;
      out_locked   <= 1'b0;
    end else begin
      out_count    <= pick_two ? 2'd2 : 2'd1;
      out_mf_start <= {live_1 && pick_mf_start[1] && !misplace_1, live_0 && pick_mf_start[0] && !misplace_0};
      out_locked   <= live_0 && !misplace_0;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_errors <= 2'd0;
      misplace      <= 1'b0;
      underrun      <= 1'b0;
    end else begin
      parity_errors <= {1'b0, live_0 && pick_take[0] && parity_bad[0]} + {1'b0, live_1 && pick_take[1] && parity_bad[1]};
      misplace      <= misplace_0 || misplace_1;
      underrun      <= pick_run && !abort && pick_short;
    end
  end

  // Calendar bit of the last overhead block sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_c <= 1'b0;
    end else if (good_1 && pick_overhead[1]) begin
      tx_c <= pick_block[1][8];
    end else if (good_0 && pick_overhead[0]) begin
      tx_c <= pick_block[0][8];
    end
  end

endmodule
