// ----------------------------------------------------------------------
// fxr_position.sv    Output position predictor and read pointer
// ----------------------------------------------------------------------

module fxr_position
  import fxr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    emit_two,
  input  logic                    emit_two_next,
  input  logic                    active_sel,
  input  logic [SLOTS-1:0]        mask_a,
  input  logic [SLOTS-1:0]        mask_b,
  input  logic [SPACING_BITS-1:0] last_round,
  input  logic                    read_run,
  input  logic                    run_next,
  input  logic                    start,
  input  logic [EB_PTR_BITS-1:0]  idle_ptr,

  output logic [EB_PTR_BITS-1:0]  emit_ptr,
  output logic                    lane_run,
  output logic                    lane_two,
  output logic [1:0]              lane_take,
  output logic [1:0]              lane_overhead,
  output logic [1:0]              lane_mf_start,
  output logic [EB_PTR_BITS-1:0]  lane_ptr,
  output logic                    mf_next
);

  // Position of lane 0
  logic                    at_overhead;
  logic [4:0]              slot;
  logic [SPACING_BITS-1:0] round;
  logic [7:0]              oh_index;

  // ----------------------------------------------------------------------
  // Lane positions
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0] mask;
  logic [31:0]      mask_here;
  logic [31:0]      mask_after;
  logic             in_last_round;
  logic             slot_last;
  logic             slot_before_last;
  logic             overhead_0;
  logic             overhead_1;
  logic             unavailable_1;
  logic             take_0;
  logic             take_1;

  // Slot lookups padded to 32 entries so that every slot code reads a
  // defined value in simulation and synthesis alike
  assign mask             = active_sel ? mask_b : mask_a;
  assign mask_here        = {12'd0, mask};
  assign mask_after       = {12'd0, mask[0], mask[SLOTS-1:1]};
  assign in_last_round    = (round == last_round);
  assign slot_last        = (slot == 5'd19);
  assign slot_before_last = (slot == 5'd18);

  assign overhead_0    = at_overhead;
  assign overhead_1    = !at_overhead && slot_last && in_last_round;
  assign unavailable_1 = at_overhead ? mask[0] : (!overhead_1 && mask_after[slot]);
  assign take_0        = at_overhead || !mask_here[slot];
  assign take_1        = overhead_1 || !unavailable_1;

  // ----------------------------------------------------------------------
  // Next position after one and after two lanes
  // ----------------------------------------------------------------------

  logic                    overhead_after_1;
  logic [4:0]              slot_after_1;
  logic [SPACING_BITS-1:0] round_after_1;
  logic                    overhead_after_2;
  logic [4:0]              slot_after_2;
  logic [SPACING_BITS-1:0] round_after_2;
  logic [SPACING_BITS-1:0] round_up;

  assign round_up = round + 1'b1;

  always_comb begin
    overhead_after_1 = overhead_1;
    overhead_after_2 = !at_overhead && slot_before_last && in_last_round;
    if (at_overhead) begin
      slot_after_1  = 5'd0;
      round_after_1 = '0;
      slot_after_2  = 5'd1;
      round_after_2 = '0;
    end else if (slot_last) begin
      slot_after_1  = 5'd0;
      round_after_1 = in_last_round ? '0 : round_up;
      slot_after_2  = in_last_round ? 5'd0 : 5'd1;
      round_after_2 = in_last_round ? '0 : round_up;
    end else if (slot_before_last) begin
      slot_after_1  = 5'd19;
      round_after_1 = round;
      slot_after_2  = 5'd0;
      round_after_2 = in_last_round ? '0 : round_up;
    end else begin
      slot_after_1  = slot + 5'd1;
      round_after_1 = round;
      slot_after_2  = slot + 5'd2;
      round_after_2 = round;
    end
  end

  // ----------------------------------------------------------------------
  // One-cycle update
  // ----------------------------------------------------------------------

  logic [1:0] taken;
  logic       overhead_passed;

  assign taken           = {1'b0, take_0} + {1'b0, emit_two && take_1};
  assign overhead_passed = overhead_0 || (emit_two && overhead_1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_overhead <= 1'b1;
      slot        <= 5'd0;
      round       <= '0;
      oh_index    <= 8'd0;
      emit_ptr    <= '0;
    end else if (!read_run) begin
      at_overhead <= 1'b1;
      slot        <= 5'd0;
      round       <= '0;
      oh_index    <= 8'd0;
      emit_ptr    <= idle_ptr;
    end else begin
      at_overhead <= emit_two ? overhead_after_2 : overhead_after_1;
      slot        <= emit_two ? slot_after_2 : slot_after_1;
      round       <= emit_two ? round_after_2 : round_after_1;
      oh_index    <= oh_index + {7'd0, overhead_passed};
      emit_ptr    <= emit_ptr + EB_PTR_BITS'(taken);
    end
  end

  // ----------------------------------------------------------------------
  // Lane descriptors for the assembler
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run      <= 1'b0;
      lane_two      <= 1'b0;
      lane_take     <= 2'b00;
      lane_overhead <= 2'b00;
      lane_mf_start <= 2'b00;
    end else begin
      lane_run      <= read_run;
      lane_two      <= emit_two;
      lane_take     <= {take_1, take_0};
      lane_overhead <= {overhead_1, overhead_0};
      lane_mf_start <= {overhead_1, overhead_0} & {2{oh_index == 8'd0}};
    end
  end

  always_ff @(posedge clk) begin
    lane_ptr <= emit_ptr;
  end

  // ----------------------------------------------------------------------
  // Multiframe start predictor
  // ----------------------------------------------------------------------

  // Registered one cycle ahead, so that it is 1 in the cycle whose lane 1,
  // or whose next cycle's lane 0, carries overhead position 0. This needs
  // the emit counts of both cycles, hence the two phase registers.
  logic ahead_one;
  logic ahead_two;

  assign ahead_one = !at_overhead && in_last_round && (emit_two ? (slot == 5'd17) : slot_before_last);
  assign ahead_two = !at_overhead && in_last_round && (emit_two ? (slot == 5'd16) : (slot == 5'd17));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_next <= 1'b0;
    end else begin
      mf_next <= start || (run_next && (oh_index == 8'd0) && (ahead_one || (emit_two_next && ahead_two)));
    end
  end

endmodule
