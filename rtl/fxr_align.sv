// ----------------------------------------------------------------------
// fxr_align.sv    Multiframe alignment and demux output registers
// ----------------------------------------------------------------------

module fxr_align
  import fxr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Slices
  input  logic [3:0]             out_locked,
  input  logic [3:0][8:0]        fill,
  input  logic [3:0]             fill_one,
  input  logic [3:0]             fill_two,
  input  logic [3:0]             recorded,
  input  logic [3:0][131:0]      lane_block,
  input  logic [3:0][1:0]        lane_mf_start,
  input  logic [3:0][1:0]        lane_parity_error,
  output logic                   slice_clear,
  output logic [3:0]             slice_write_enable,
  output logic [1:0]             read_count,

  // Registers
  input  logic                   realign_request,
  output logic [8:0]             skew,
  output logic                   realign_event,
  output logic [3:0]             parity_event_count,

  // Demux
  output logic [527:0]           dmx_block,
  output logic [1:0]             dmx_count,
  output logic [1:0]             dmx_mf_start,
  output logic                   dmx_aligned
);

  typedef enum logic [1:0] {
    WAIT    = 2'd0,
    CAPTURE = 2'd1,
    READ    = 2'd2
  } state_t;

  state_t state;

  // ====================================================================
  // Lockstep read count
  // ====================================================================

  logic [3:0] overflow;

  for (genvar slice = 0; slice < 4; slice++) begin : g_fill
    assign overflow[slice] = fill[slice] > 9'(DS_FILL_LIMIT);
  end

  always_comb begin
    read_count = 2'd0;
    if (state == READ) begin
      if (&fill_two) begin
        read_count = 2'd2;
      end else if (&fill_one) begin
        read_count = 2'd1;
      end
    end
  end

  // ====================================================================
  // Read pipeline
  // ====================================================================

  // Two cycles from the read count to the slices' lane outputs
  logic [1:0] count_stage1;
  logic [1:0] count_stage2;
  logic       realign;

  always_ff @(posedge clk) begin
    if (!rst_n || realign) begin
      count_stage1 <= 2'd0;
      count_stage2 <= 2'd0;
    end else begin
      count_stage1 <= read_count;
      count_stage2 <= count_stage1;
    end
  end

  // Multiframe flags of the four slices
  logic       lane0_valid;
  logic       lane1_valid;
  logic [3:0] lane0_mf;
  logic [3:0] lane1_mf;
  logic       mf_mismatch;

  assign lane0_valid = count_stage2 != 2'd0;
  assign lane1_valid = count_stage2[1];

  for (genvar slice = 0; slice < 4; slice++) begin : g_mf
    assign lane0_mf[slice] = lane_mf_start[slice][0];
    assign lane1_mf[slice] = lane_mf_start[slice][1];
  end

  assign mf_mismatch = (lane0_valid && (lane0_mf != 4'h0) && (lane0_mf != 4'hF))
                    || (lane1_valid && (lane1_mf != 4'h0) && (lane1_mf != 4'hF));

  // ====================================================================
  // Alignment state
  // ====================================================================

  logic all_locked;
  logic any_overflow;
  logic all_recorded;
  logic restart;
  logic enter_read;

  assign all_locked   = &out_locked;
  assign any_overflow = |overflow;
  assign all_recorded = &recorded;

  // An overflow before every slice has recorded means the capture began
  // between the instances' multiframe starts. It is retried without a
  // count, because it happens once by design.
  always_comb begin
    realign = 1'b0;
    restart = 1'b0;
    if (state == READ) begin
      realign = !all_locked || any_overflow || mf_mismatch || realign_request;
    end else if (state == CAPTURE) begin
      realign = !all_locked || realign_request;
      restart = any_overflow;
    end
  end

  assign enter_read = (state == CAPTURE) && all_recorded && !realign && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (all_locked) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (realign || restart) begin
            state <= WAIT;
          end else if (all_recorded) begin
            state <= READ;
          end
        end
        READ: begin
          if (realign) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  assign slice_clear = state == WAIT;

  for (genvar slice = 0; slice < 4; slice++) begin : g_write
    assign slice_write_enable[slice] = out_locked[slice] && (state != WAIT);
  end

  // ====================================================================
  // Skew at alignment
  // ====================================================================

  logic [8:0] fill_max01;
  logic [8:0] fill_max23;
  logic [8:0] fill_min01;
  logic [8:0] fill_min23;
  logic [8:0] fill_max;
  logic [8:0] fill_min;
  logic       extremes_load;
  logic       skew_load;

  // Extremes over three cycles: pairs, then all four, then the difference
  always_ff @(posedge clk) begin
    if (enter_read) begin
      fill_max01 <= (fill[0] > fill[1]) ? fill[0] : fill[1];
      fill_max23 <= (fill[2] > fill[3]) ? fill[2] : fill[3];
      fill_min01 <= (fill[0] < fill[1]) ? fill[0] : fill[1];
      fill_min23 <= (fill[2] < fill[3]) ? fill[2] : fill[3];
    end
    if (extremes_load) begin
      fill_max <= (fill_max01 > fill_max23) ? fill_max01 : fill_max23;
      fill_min <= (fill_min01 < fill_min23) ? fill_min01 : fill_min23;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extremes_load <= 1'b0;
      skew_load     <= 1'b0;
      skew          <= '0;
    end else begin
      extremes_load <= enter_read;
      skew_load     <= extremes_load;
      if (skew_load) begin
        skew <= fill_max - fill_min;
      end
    end
  end

  // ====================================================================
  // Events
  // ====================================================================

  logic [7:0] parity_errors_next;
  logic [7:0] parity_errors;
  logic [3:0] parity_sum;

  for (genvar slice = 0; slice < 4; slice++) begin : g_parity
    assign parity_errors_next[2*slice]   = lane0_valid && !realign && lane_parity_error[slice][0];
    assign parity_errors_next[2*slice+1] = lane1_valid && !realign && lane_parity_error[slice][1];
  end

  always_comb begin
    parity_sum = 4'd0;
    for (int index = 0; index < 8; index++) begin
      parity_sum = parity_sum + 4'(parity_errors[index]);
    end
  end

  // Errors are counted a cycle after they are registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_event      <= 1'b0;
      parity_errors      <= '0;
      parity_event_count <= '0;
    end else begin
      realign_event      <= realign;
      parity_errors      <= parity_errors_next;
      parity_event_count <= parity_sum;
    end
  end

  // ====================================================================
  // Output registers
  // ====================================================================

  logic aligned_next;
  logic lane0_out;
  logic lane1_out;

  // The first read after capture carries the four multiframe starts
  assign aligned_next = (state == READ) && !realign && (dmx_aligned || (lane0_valid && (&lane0_mf)));
  assign lane0_out    = aligned_next && lane0_valid;
  assign lane1_out    = aligned_next && lane1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmx_count    <= 2'd0;
      dmx_mf_start <= 2'd0;
      dmx_aligned  <= 1'b0;
    end else begin
      dmx_count    <= {lane1_out, lane0_out && !lane1_out};
      dmx_mf_start <= {lane1_out && lane1_mf[0], lane0_out && lane0_mf[0]};
      dmx_aligned  <= aligned_next;
    end
  end

  // Block registers clear with the count, in the same cycle of a reset
  for (genvar slice = 0; slice < 4; slice++) begin : g_out
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dmx_block[slice*132+:132] <= '0;
      end else begin
        dmx_block[slice*132+:66]    <= lane0_out ? lane_block[slice][65:0] : 66'd0;
        dmx_block[slice*132+66+:66] <= lane1_out ? lane_block[slice][131:66] : 66'd0;
      end
    end
  end

endmodule
