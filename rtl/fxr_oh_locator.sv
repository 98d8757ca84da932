// ----------------------------------------------------------------------
// fxr_oh_locator.sv    Overhead frame and multiframe lock
// ----------------------------------------------------------------------

module fxr_oh_locator
  import fxr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [131:0]        rx_block,
  input  logic [1:0]          rx_count,
  input  logic [1:0]          rx_parity,
  input  logic [1:0]          rx_overhead,
  input  logic [GAP_BITS-1:0] gap_a,
  input  logic [GAP_BITS-1:0] gap_b,

  output logic [131:0]        wr_block,
  output logic [1:0]          wr_count,
  output logic [1:0]          wr_parity,
  output logic [1:0]          wr_mark,

  output logic                frame_lock,
  output logic                mf_lock,
  output logic                rx_c,
  output logic                rx_cr,
  output logic                rx_ca,
  output logic [1:0]          lock_loss,
  output logic [1:0]          oh_found
);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] LOCK    = 2'd2;

  // Locator state
  logic [1:0]          state;
  logic [1:0]          hits;
  logic [GAP_BITS-1:0] remaining;
  logic                last_c;
  logic [7:0]          omf_history;
  logic                index_sync;
  logic                mf_miss;
  logic [7:0]          oh_index;

  // Gap lookups
  logic                gap_a_zero;
  logic                gap_b_zero;
  logic [GAP_BITS-1:0] gap_a_less;
  logic [GAP_BITS-1:0] gap_b_less;

  assign gap_a_zero = (gap_a == '0);
  assign gap_b_zero = (gap_b == '0);
  assign gap_a_less = gap_a - 1'b1;
  assign gap_b_less = gap_b - 1'b1;

  // Lane fields
  logic [1:0] valid;
  logic [1:0] field_c;
  logic [1:0] field_omf;
  logic [1:0] field_cr;
  logic [1:0] field_ca;
  logic [1:0] field_sf;

  assign valid[0] = (rx_count != 2'd0);
  assign valid[1] = (rx_count == 2'd2);

  for (genvar lane = 0; lane < 2; lane++) begin : g_field
    assign field_c[lane]   = rx_block[lane*66 + 8];
    assign field_omf[lane] = rx_block[lane*66 + 9];
    assign field_cr[lane]  = rx_block[lane*66 + 10];
    assign field_ca[lane]  = rx_block[lane*66 + 11];
    assign field_sf[lane]  = rx_block[lane*66 + 12];
  end

  // ----------------------------------------------------------------------
  // Lane 0
  // ----------------------------------------------------------------------

  logic                expect_0;
  logic                found_0;
  logic                miss_0;
  logic                lock_pos_0;
  logic                mf_start_0;
  logic                mf_pos_0;
  logic [1:0]          state_0;
  logic [1:0]          hits_0;
  logic                last_c_0;
  logic [7:0]          omf_history_0;
  logic                index_sync_0;
  logic                mf_lock_0;
  logic                mf_miss_0;
  logic [7:0]          oh_index_0;
  logic                frame_loss_0;
  logic                mf_loss_0;
  logic                rem_zero_0;

  assign expect_0   = (state != HUNT) && (remaining == '0);
  assign found_0    = valid[0] && rx_overhead[0] && ((state == HUNT) || expect_0);
  assign miss_0     = valid[0] && expect_0 && !rx_overhead[0];
  assign lock_pos_0 = valid[0] && expect_0 && (state == LOCK);
  assign mf_start_0 = rx_overhead[0] && field_sf[0] && !field_omf[0] && omf_history[7];
  assign mf_pos_0   = lock_pos_0 && index_sync && (oh_index == 8'd255);

  // Frame lock
  always_comb begin
    state_0      = state;
    hits_0       = hits;
    frame_loss_0 = 1'b0;
    if (found_0) begin
      case (state)
        HUNT: begin
          state_0 = PRESYNC;
          hits_0  = 2'd1;
        end
        PRESYNC: begin
          state_0 = (hits == 2'd2) ? LOCK : PRESYNC;
          hits_0  = (hits == 2'd2) ? 2'd0 : hits + 2'd1;
        end
        default: begin
          hits_0 = 2'd0;
        end
      endcase
    end else if (miss_0) begin
      if (state == PRESYNC) begin
        state_0 = HUNT;
        hits_0  = 2'd0;
      end else if (hits == 2'd2) begin
        state_0      = HUNT;
        hits_0       = 2'd0;
        frame_loss_0 = 1'b1;
      end else begin
        hits_0 = hits + 2'd1;
      end
    end
  end

  // Multiframe index and lock
  always_comb begin
    index_sync_0 = index_sync;
    mf_lock_0    = mf_lock;
    mf_miss_0    = mf_miss;
    oh_index_0   = oh_index;
    mf_loss_0    = 1'b0;
    if (lock_pos_0) begin
      if (!index_sync) begin
        if (mf_start_0) begin
          index_sync_0 = 1'b1;
          oh_index_0   = 8'd0;
        end
      end else begin
        oh_index_0 = oh_index + 8'd1;
        if (mf_pos_0) begin
          if (mf_start_0) begin
            mf_lock_0 = 1'b1;
            mf_miss_0 = 1'b0;
          end else if (!mf_lock) begin
            index_sync_0 = 1'b0;
          end else if (mf_miss) begin
            mf_lock_0    = 1'b0;
            mf_miss_0    = 1'b0;
            index_sync_0 = 1'b0;
            mf_loss_0    = 1'b1;
          end else begin
            mf_miss_0 = 1'b1;
          end
        end
      end
    end
    if (frame_loss_0) begin
      index_sync_0 = 1'b0;
      mf_lock_0    = 1'b0;
      mf_miss_0    = 1'b0;
    end
  end

  assign last_c_0 = found_0 ? field_c[0] : last_c;

  // OMF at each of the last eight expected positions, newest in bit 0.
  // A multiframe start is judged against the position eight back, the
  // previous frame's first overhead block, whatever its SF bit held, so
  // that a lost SF bit cannot make frame 1 look like a start.
  always_comb begin
    if (state_0 == HUNT) begin
      omf_history_0 = '0;
    end else if (found_0 || miss_0) begin
      omf_history_0 = {omf_history[6:0], found_0 && field_omf[0]};
    end else begin
      omf_history_0 = omf_history;
    end
  end

  // Whether lane 1 sits at the expected position
  always_comb begin
    if (found_0) begin
      rem_zero_0 = field_c[0] ? gap_b_zero : gap_a_zero;
    end else if (miss_0) begin
      rem_zero_0 = last_c ? gap_b_zero : gap_a_zero;
    end else if (valid[0]) begin
      rem_zero_0 = (remaining == GAP_BITS'(1));
    end else begin
      rem_zero_0 = (remaining == '0);
    end
  end

  // ----------------------------------------------------------------------
  // Lane 1
  // ----------------------------------------------------------------------

  logic                expect_1;
  logic                found_1;
  logic                miss_1;
  logic                lock_pos_1;
  logic                mf_start_1;
  logic                mf_pos_1;
  logic [1:0]          state_1;
  logic [1:0]          hits_1;
  logic                index_sync_1;
  logic                mf_lock_1;
  logic                mf_miss_1;
  logic [7:0]          oh_index_1;
  logic                frame_loss_1;
  logic                mf_loss_1;
  logic [7:0]          omf_history_1;

  assign expect_1   = (state_0 != HUNT) && rem_zero_0;
  assign found_1    = valid[1] && rx_overhead[1] && ((state_0 == HUNT) || expect_1);
  assign miss_1     = valid[1] && expect_1 && !rx_overhead[1];
  assign lock_pos_1 = valid[1] && expect_1 && (state_0 == LOCK);
  assign mf_start_1 = rx_overhead[1] && field_sf[1] && !field_omf[1] && omf_history_0[7];
  assign mf_pos_1   = lock_pos_1 && index_sync_0 && (oh_index_0 == 8'd255);

  // Frame lock
  always_comb begin
    state_1      = state_0;
    hits_1       = hits_0;
    frame_loss_1 = 1'b0;
    if (found_1) begin
      case (state_0)
        HUNT: begin
          state_1 = PRESYNC;
          hits_1  = 2'd1;
        end
        PRESYNC: begin
          state_1 = (hits_0 == 2'd2) ? LOCK : PRESYNC;
          hits_1  = (hits_0 == 2'd2) ? 2'd0 : hits_0 + 2'd1;
        end
        default: begin
          hits_1 = 2'd0;
        end
      endcase
    end else if (miss_1) begin
      if (state_0 == PRESYNC) begin
        state_1 = HUNT;
        hits_1  = 2'd0;
      end else if (hits_0 == 2'd2) begin
        state_1      = HUNT;
        hits_1       = 2'd0;
        frame_loss_1 = 1'b1;
      end else begin
        hits_1 = hits_0 + 2'd1;
      end
    end
  end

  // Multiframe index and lock
  always_comb begin
    index_sync_1 = index_sync_0;
    mf_lock_1    = mf_lock_0;
    mf_miss_1    = mf_miss_0;
    oh_index_1   = oh_index_0;
    mf_loss_1    = 1'b0;
    if (lock_pos_1) begin
      if (!index_sync_0) begin
        if (mf_start_1) begin
          index_sync_1 = 1'b1;
          oh_index_1   = 8'd0;
        end
      end else begin
        oh_index_1 = oh_index_0 + 8'd1;
        if (mf_pos_1) begin
          if (mf_start_1) begin
            mf_lock_1 = 1'b1;
            mf_miss_1 = 1'b0;
          end else if (!mf_lock_0) begin
            index_sync_1 = 1'b0;
          end else if (mf_miss_0) begin
            mf_lock_1    = 1'b0;
            mf_miss_1    = 1'b0;
            index_sync_1 = 1'b0;
            mf_loss_1    = 1'b1;
          end else begin
            mf_miss_1 = 1'b1;
          end
        end
      end
    end
    if (frame_loss_1) begin
      index_sync_1 = 1'b0;
      mf_lock_1    = 1'b0;
      mf_miss_1    = 1'b0;
    end
  end

  always_comb begin
    if (state_1 == HUNT) begin
      omf_history_1 = '0;
    end else if (found_1 || miss_1) begin
      omf_history_1 = {omf_history_0[6:0], found_1 && field_omf[1]};
    end else begin
      omf_history_1 = omf_history_0;
    end
  end

  // Blocks left to the next expected position
  logic [GAP_BITS-1:0] remaining_next;
  logic [GAP_BITS-1:0] remaining_less1;
  logic [GAP_BITS-1:0] remaining_less2;
  logic                reload_c_1;

  assign remaining_less1 = remaining - GAP_BITS'(1);
  assign remaining_less2 = remaining - GAP_BITS'(2);
  assign reload_c_1      = found_1 ? field_c[1] : last_c_0;

  always_comb begin
    if (found_1 || miss_1) begin
      remaining_next = reload_c_1 ? gap_b : gap_a;
    end else if (found_0 || miss_0) begin
      if (valid[1]) begin
        remaining_next = last_c_0 ? gap_b_less : gap_a_less;
      end else begin
        remaining_next = last_c_0 ? gap_b : gap_a;
      end
    end else if (valid[1]) begin
      remaining_next = remaining_less2;
    end else if (valid[0]) begin
      remaining_next = remaining_less1;
    end else begin
      remaining_next = remaining;
    end
  end

  // ----------------------------------------------------------------------
  // State registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= HUNT;
      hits        <= 2'd0;
      remaining   <= '0;
      last_c      <= 1'b0;
      omf_history <= '0;
      index_sync  <= 1'b0;
      mf_lock     <= 1'b0;
      mf_miss     <= 1'b0;
      oh_index    <= 8'd0;
    end else begin
      state       <= state_1;
      hits        <= hits_1;
      remaining   <= remaining_next;
      last_c      <= found_1 ? field_c[1] : last_c_0;
      omf_history <= omf_history_1;
      index_sync  <= index_sync_1;
      mf_lock     <= mf_lock_1;
      mf_miss     <= mf_miss_1;
      oh_index    <= oh_index_1;
    end
  end

  assign frame_lock = (state == LOCK);

  // Fields of the last overhead block found
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_c  <= 1'b0;
      rx_cr <= 1'b0;
      rx_ca <= 1'b0;
    end else if (found_1) begin
      rx_c  <= field_c[1];
      rx_cr <= field_cr[1];
      rx_ca <= field_ca[1];
    end else if (found_0) begin
      rx_c  <= field_c[0];
      rx_cr <= field_cr[0];
      rx_ca <= field_ca[0];
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_loss <= 2'd0;
      oh_found  <= 2'd0;
    end else begin
      lock_loss <= {1'b0, frame_loss_0 || mf_loss_0} + {1'b0, frame_loss_1 || mf_loss_1};
      oh_found  <= {1'b0, found_0 && (state == LOCK)} + {1'b0, found_1 && (state_0 == LOCK)};
    end
  end

  // Blocks on to the buffer, marked where a multiframe starts in lock
  always_ff @(posedge clk) begin
    wr_block  <= rx_block;
    wr_parity <= rx_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 2'd0;
      wr_mark  <= 2'b00;
    end else begin
      wr_count <= rx_count;
      wr_mark  <= {mf_pos_1 && mf_start_1, mf_pos_0 && mf_start_0};
    end
  end

endmodule
