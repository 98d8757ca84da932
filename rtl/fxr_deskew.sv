// ----------------------------------------------------------------------
// fxr_deskew.sv    Deskew slice of one instance
// ----------------------------------------------------------------------

module fxr_deskew
  import fxr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Partition output
  input  logic [131:0] out_block,
  input  logic [1:0]   out_count,
  input  logic [1:0]   out_mf_start,
  input  logic         out_locked,

  // Write side
  output logic         locked,
  input  logic         clear,
  input  logic         write_enable,
  input  logic         inject_parity,

  // Read side
  input  logic [1:0]   read_count,
  output logic [8:0]   fill,
  output logic         fill_one,
  output logic         fill_two,
  output logic         recorded,
  output logic [131:0] lane_block,
  output logic [1:0]   lane_mf_start,
  output logic [1:0]   lane_parity_error
);

  // ====================================================================
  // Input registers
  // ====================================================================

  // The partition outputs are registered beside their pins, so that the
  // pointer and fill logic starts from local flops
  logic [131:0] in_block;
  logic [1:0]   in_count;
  logic [1:0]   in_mf_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count    <= 2'd0;
      in_mf_start <= 2'd0;
      locked      <= 1'b0;
    end else begin
      in_count    <= out_count;
      in_mf_start <= out_mf_start;
      locked      <= out_locked;
    end
  end

  always_ff @(posedge clk) begin
    in_block <= out_block;
  end

  // ====================================================================
  // Write side
  // ====================================================================

  logic [DS_PTR_BITS-1:0] write_pointer;
  logic [DS_PTR_BITS-1:0] write_pointer_plus;
  logic                   lane0_write;
  logic                   lane1_write;
  logic [1:0]             write_count;
  logic                   inject_pending;

  assign lane0_write = write_enable && (in_count != 2'd0);
  assign lane1_write = write_enable && in_count[1];
  assign write_count = {lane1_write, lane0_write && !lane1_write};

  // Parity mark for the next block written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else if (inject_parity) begin
      inject_pending <= 1'b1;
    end else if (lane0_write) begin
      inject_pending <= 1'b0;
    end
  end

  // Sideband words: sync header and parity
  logic       lane0_parity;
  logic       lane1_parity;
  logic [2:0] lane0_side;
  logic [2:0] lane1_side;

  assign lane0_parity = ^in_block[63:0];
  assign lane1_parity = ^in_block[129:66];
  assign lane0_side   = {in_block[65:64], lane0_parity ^ inject_pending};
  assign lane1_side   = {in_block[131:130], lane1_parity};

  // Lane to bank
  logic        write_swap;
  logic        even_wr_en;
  logic        odd_wr_en;
  logic [6:0]  even_wr_addr;
  logic [6:0]  odd_wr_addr;
  logic [63:0] even_wr_payload;
  logic [63:0] odd_wr_payload;
  logic [2:0]  even_wr_side;
  logic [2:0]  odd_wr_side;

  assign write_swap      = write_pointer[0];
  assign even_wr_en      = write_swap ? lane1_write : lane0_write;
  assign odd_wr_en       = write_swap ? lane0_write : lane1_write;
  assign even_wr_addr    = write_swap ? write_pointer_plus[7:1] : write_pointer[7:1];
  assign odd_wr_addr     = write_pointer[7:1];
  assign even_wr_payload = write_swap ? in_block[129:66] : in_block[63:0];
  assign odd_wr_payload  = write_swap ? in_block[63:0] : in_block[129:66];
  assign even_wr_side    = write_swap ? lane1_side : lane0_side;
  assign odd_wr_side     = write_swap ? lane0_side : lane1_side;

  // ====================================================================
  // Pointers and fill
  // ====================================================================

  logic [DS_PTR_BITS-1:0] read_pointer;
  logic [DS_PTR_BITS-1:0] read_pointer_plus;
  logic [8:0]             fill_written;
  logic [3:0]             written_at_least;
  logic [8:0]             fill_next;

  // The read count arrives late, so every outcome is prepared and the
  // count only selects. The flags feed the next read count.
  assign fill_written = fill + 9'(write_count);

  for (genvar level = 0; level < 4; level++) begin : g_level
    assign written_at_least[level] = fill_written > 9'(level);
  end

  always_comb begin
    case (read_count)
      2'd1:    fill_next = fill_written - 9'd1;
      2'd2:    fill_next = fill_written - 9'd2;
      default: fill_next = fill_written;
    endcase
  end

  // Each pointer is kept with its successor, so that bank addresses need
  // no adder. The read pointer jumps to the first multiframe start written
  // after a clear, and blocks ahead of it are dropped by keeping the fill
  // at zero.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer      <= 8'd0;
      write_pointer_plus <= 8'd1;
      read_pointer       <= 8'd0;
      read_pointer_plus  <= 8'd1;
      fill               <= '0;
      fill_one           <= 1'b0;
      fill_two           <= 1'b0;
      recorded           <= 1'b0;
    end else begin
      write_pointer      <= write_pointer + 8'(write_count);
      write_pointer_plus <= write_pointer_plus + 8'(write_count);
      if (recorded) begin
        read_pointer      <= read_pointer + 8'(read_count);
        read_pointer_plus <= read_pointer_plus + 8'(read_count);
        fill              <= fill_next;
        fill_one          <= written_at_least[read_count];
        fill_two          <= written_at_least[read_count+2'd1];
      end else if (lane0_write && in_mf_start[0]) begin
        recorded          <= 1'b1;
        read_pointer      <= write_pointer;
        read_pointer_plus <= write_pointer_plus;
        fill              <= 9'(write_count);
        fill_one          <= 1'b1;
        fill_two          <= lane1_write;
      end else if (lane1_write && in_mf_start[1]) begin
        recorded          <= 1'b1;
        read_pointer      <= write_pointer_plus;
        read_pointer_plus <= write_pointer_plus + 8'd1;
        fill              <= 9'd1;
        fill_one          <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Multiframe start
  // ====================================================================

  // A multiframe is at least 5,376 blocks long, so the slice never holds
  // more than one multiframe start. Its address is kept instead of a flag
  // per entry.
  logic [DS_PTR_BITS-1:0] mf_address;
  logic                   mf_pending;
  logic                   lane0_mf_read;
  logic                   lane1_mf_read;

  assign lane0_mf_read = mf_pending && (read_count != 2'd0) && (read_pointer == mf_address);
  assign lane1_mf_read = mf_pending && read_count[1] && (read_pointer_plus == mf_address);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mf_pending <= 1'b0;
    end else if (lane0_write && in_mf_start[0]) begin
      mf_pending <= 1'b1;
    end else if (lane1_write && in_mf_start[1]) begin
      mf_pending <= 1'b1;
    end else if (lane0_mf_read || lane1_mf_read) begin
      mf_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_write && in_mf_start[0]) begin
      mf_address <= write_pointer;
    end else if (lane1_write && in_mf_start[1]) begin
      mf_address <= write_pointer_plus;
    end
  end

  // ====================================================================
  // Read side
  // ====================================================================

  logic       read_swap;
  logic       lane0_read;
  logic       lane1_read;
  logic       even_rd_en;
  logic       odd_rd_en;
  logic [6:0] even_rd_addr;
  logic [6:0] odd_rd_addr;

  assign read_swap    = read_pointer[0];
  assign lane0_read   = read_count != 2'd0;
  assign lane1_read   = read_count[1];
  assign even_rd_en   = read_swap ? lane1_read : lane0_read;
  assign odd_rd_en    = read_swap ? lane0_read : lane1_read;
  assign even_rd_addr = read_swap ? read_pointer_plus[7:1] : read_pointer[7:1];
  assign odd_rd_addr  = read_pointer[7:1];

  // Macros
  logic [63:0] even_rd_payload;
  logic [63:0] odd_rd_payload;

  fxr_sram_2p u_sram_even (
    .clk     (clk),
    .wr_en   (even_wr_en),
    .wr_addr (even_wr_addr),
    .wr_data (even_wr_payload),
    .rd_en   (even_rd_en),
    .rd_addr (even_rd_addr),
    .rd_data (even_rd_payload)
  );

  fxr_sram_2p u_sram_odd (
    .clk     (clk),
    .wr_en   (odd_wr_en),
    .wr_addr (odd_wr_addr),
    .wr_data (odd_wr_payload),
    .rd_en   (odd_rd_en),
    .rd_addr (odd_rd_addr),
    .rd_data (odd_rd_payload)
  );

  // Sideband flops, read one cycle after the macro address to line up
  // with the macro data
  logic [6:0] even_side_addr;
  logic [6:0] odd_side_addr;
  logic       swap_stage1;
  logic [1:0] mf_stage1;
  logic [2:0] even_rd_side;
  logic [2:0] odd_rd_side;

  always_ff @(posedge clk) begin
    even_side_addr <= even_rd_addr;
    odd_side_addr  <= odd_rd_addr;
    swap_stage1    <= read_swap;
    mf_stage1      <= {lane1_mf_read, lane0_mf_read};
  end

  fxr_deskew_sideband u_sideband_even (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (even_wr_en),
    .wr_addr (even_wr_addr),
    .wr_data (even_wr_side),
    .rd_addr (even_side_addr),
    .rd_data (even_rd_side)
  );

  fxr_deskew_sideband u_sideband_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (odd_wr_en),
    .wr_addr (odd_wr_addr),
    .wr_data (odd_wr_side),
    .rd_addr (odd_side_addr),
    .rd_data (odd_rd_side)
  );

  // Read data registers, with the parity checked on the way in
  logic [63:0] even_payload;
  logic [63:0] odd_payload;
  logic [1:0]  even_header;
  logic [1:0]  odd_header;
  logic        even_error;
  logic        odd_error;
  logic        swap_stage2;

  always_ff @(posedge clk) begin
    even_payload  <= even_rd_payload;
    odd_payload   <= odd_rd_payload;
    even_header   <= even_rd_side[2:1];
    odd_header    <= odd_rd_side[2:1];
    even_error    <= (^even_rd_payload) ^ even_rd_side[0];
    odd_error     <= (^odd_rd_payload) ^ odd_rd_side[0];
    swap_stage2   <= swap_stage1;
    lane_mf_start <= mf_stage1;
  end

  // Bank to lane
  logic [65:0] lane0_data;
  logic [65:0] lane1_data;

  assign lane0_data = swap_stage2 ? {odd_header, odd_payload} : {even_header, even_payload};
  assign lane1_data = swap_stage2 ? {even_header, even_payload} : {odd_header, odd_payload};

  assign lane_parity_error[0] = swap_stage2 ? odd_error : even_error;
  assign lane_parity_error[1] = swap_stage2 ? even_error : odd_error;

  assign lane_block[65:0]   = lane_parity_error[0] ? ERROR_BLOCK : lane0_data;
  assign lane_block[131:66] = lane_parity_error[1] ? ERROR_BLOCK : lane1_data;

endmodule
