// ----------------------------------------------------------------------
// fxr_ebuf.sv    Elastic buffer, sideband flops and prefetch queue
// ----------------------------------------------------------------------

module fxr_ebuf
  import fxr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [131:0]                  wr_block,
  input  logic [1:0]                    wr_count,
  input  logic [1:0]                    wr_parity,
  input  logic [1:0]                    wr_mark,
  input  logic                          inject_parity,

  input  logic [EB_PTR_BITS-1:0]        emit_ptr,
  input  logic                          fetch_hold,
  input  logic [EB_PTR_BITS-1:0]        hold_ptr,

  output logic [EB_PTR_BITS-1:0]        write_done,
  output logic [EB_PTR_BITS-1:0]        emit_done,
  output logic                          record_hit,
  output logic [EB_PTR_BITS-1:0]        record_addr,
  output logic [QUEUE_SLOTS*67-1:0]     queue_data,
  output logic [EB_PTR_BITS-1:0]        arrived_ptr
);

  localparam int ROW_BITS    = EB_PTR_BITS - 1;
  localparam int ROWS        = EB_DEPTH / 2;
  localparam int PART_BITS   = ROW_BITS - 7;
  localparam int GROUP_BITS  = 4;
  localparam int GROUP_ROWS  = 1 << GROUP_BITS;
  localparam int GROUPS      = ROWS / GROUP_ROWS;

  // Stop elaboration at any other depth, because only 512 and 1024 give
  // two or four macros a bank that the top row bits can select
  if (!EB_DEPTH_OK) begin : g_depth_check
    fxr_eb_depth_unsupported u_depth_check ();
  end

  // ----------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------

  logic [EB_PTR_BITS-1:0] wr_ptr;
  logic [EB_PTR_BITS-1:0] wr_done;
  logic                   inject_pending;
  logic [65:0]            lane_block [2];
  logic [1:0]             lane_parity;
  logic [1:0]             lane_valid;
  logic [ROW_BITS-1:0]    row_here;
  logic [ROW_BITS-1:0]    row_next;

  assign lane_block[0]  = wr_block[65:0];
  assign lane_block[1]  = wr_block[131:66];
  assign lane_valid[0]  = (wr_count != 2'd0);
  assign lane_valid[1]  = (wr_count == 2'd2);
  assign lane_parity[0] = wr_parity[0] ^ inject_pending;
  assign lane_parity[1] = wr_parity[1];
  assign row_here       = wr_ptr[EB_PTR_BITS-1:1];
  assign row_next       = row_here + 1'b1;

  // Bank registers in front of the macros and sideband
  logic                bank_wen   [2];
  logic [ROW_BITS-1:0] bank_wrow  [2];
  logic [63:0]         bank_wdata [2];
  logic [2:0]          bank_wside [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen[0] <= 1'b0;
      bank_wen[1] <= 1'b0;
    end else if (wr_ptr[0]) begin
      bank_wen[0] <= lane_valid[1];
      bank_wen[1] <= lane_valid[0];
    end else begin
      bank_wen[0] <= lane_valid[0];
      bank_wen[1] <= lane_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (wr_ptr[0]) begin
      bank_wrow[0]  <= row_next;
      bank_wrow[1]  <= row_here;
      bank_wdata[0] <= lane_block[1][63:0];
      bank_wdata[1] <= lane_block[0][63:0];
      bank_wside[0] <= {lane_parity[1], lane_block[1][65:64]};
      bank_wside[1] <= {lane_parity[0], lane_block[0][65:64]};
    end else begin
      bank_wrow[0]  <= row_here;
      bank_wrow[1]  <= row_here;
      bank_wdata[0] <= lane_block[0][63:0];
      bank_wdata[1] <= lane_block[1][63:0];
      bank_wside[0] <= {lane_parity[0], lane_block[0][65:64]};
      bank_wside[1] <= {lane_parity[1], lane_block[1][65:64]};
    end
  end

  // Write pointer, and the pointer below which every block is stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr         <= '0;
      wr_done        <= '0;
      inject_pending <= 1'b0;
    end else begin
      wr_ptr         <= wr_ptr + EB_PTR_BITS'(wr_count);
      wr_done        <= wr_ptr;
      inject_pending <= inject_parity || (inject_pending && !lane_valid[0]);
    end
  end

  assign write_done = wr_done;

  // Multiframe start candidates for centring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_hit <= 1'b0;
    end else begin
      record_hit <= |(wr_mark & lane_valid);
    end
  end

  always_ff @(posedge clk) begin
    record_addr <= wr_mark[0] ? wr_ptr : wr_ptr + 1'b1;
  end

  // ----------------------------------------------------------------------
  // Fetch
  // ----------------------------------------------------------------------

  logic [EB_PTR_BITS-1:0] fetch_ptr;
  logic [EB_PTR_BITS-1:0] fetch_next;
  logic [EB_PTR_BITS-1:0] emit_copy;
  logic [EB_PTR_BITS-1:0] ahead;
  logic [EB_PTR_BITS-1:0] written;
  logic                   issue_first;
  logic                   issue_second;
  logic                   bank_issue [2];
  logic [ROW_BITS-1:0]    bank_rrow  [2];

  // Fetch at most PREFETCH blocks ahead of the emit pointer, and only
  // entries at least two below the last write, so that a macro entry is
  // never read in the cycle in which it is written.
  assign fetch_next   = fetch_ptr + 1'b1;
  assign ahead        = fetch_ptr - emit_copy;
  assign written      = wr_done - fetch_ptr;
  assign issue_first  = !fetch_hold && (ahead < EB_PTR_BITS'(PREFETCH)) && (written >= EB_PTR_BITS'(2));
  assign issue_second = issue_first && (ahead < EB_PTR_BITS'(PREFETCH - 1)) && (written >= EB_PTR_BITS'(3));

  // The two blocks of one fetch sit in different banks
  always_comb begin
    if (fetch_ptr[0]) begin
      bank_issue[0] = issue_second;
      bank_issue[1] = issue_first;
      bank_rrow[0]  = fetch_next[EB_PTR_BITS-1:1];
      bank_rrow[1]  = fetch_ptr[EB_PTR_BITS-1:1];
    end else begin
      bank_issue[0] = issue_first;
      bank_issue[1] = issue_second;
      bank_rrow[0]  = fetch_ptr[EB_PTR_BITS-1:1];
      bank_rrow[1]  = fetch_ptr[EB_PTR_BITS-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr   <= '0;
      emit_copy   <= '0;
      arrived_ptr <= '0;
    end else begin
      emit_copy   <= emit_ptr;
      arrived_ptr <= fetch_ptr;
      if (fetch_hold) begin
        fetch_ptr <= hold_ptr;
      end else begin
        fetch_ptr <= fetch_ptr + EB_PTR_BITS'({issue_second, issue_first && !issue_second});
      end
    end
  end

  assign emit_done = emit_copy;

  // Landing registers for the read that returns next cycle
  logic                  land_valid [2];
  logic [ROW_BITS-1:0]   land_row   [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid[0] <= 1'b0;
      land_valid[1] <= 1'b0;
    end else begin
      land_valid[0] <= bank_issue[0];
      land_valid[1] <= bank_issue[1];
    end
  end

  always_ff @(posedge clk) begin
    land_row[0] <= bank_rrow[0];
    land_row[1] <= bank_rrow[1];
  end

  // ----------------------------------------------------------------------
  // Macros, two or four a bank by the top row bits
  // ----------------------------------------------------------------------

  logic [63:0] macro_rdata [EB_MACROS];
  logic [63:0] bank_rdata  [2];

  for (genvar macro = 0; macro < EB_MACROS; macro++) begin : g_sram
    localparam int BANK = macro % 2;
    localparam int PART = macro / 2;

    fxr_sram_2p u_sram (
      .clk     (clk),
      .wr_en   (bank_wen[BANK] && (bank_wrow[BANK][ROW_BITS-1:7] == PART_BITS'(PART))),
      .wr_addr (bank_wrow[BANK][6:0]),
      .wr_data (bank_wdata[BANK]),
      .rd_en   (bank_issue[BANK] && (bank_rrow[BANK][ROW_BITS-1:7] == PART_BITS'(PART))),
      .rd_addr (bank_rrow[BANK][6:0]),
      .rd_data (macro_rdata[macro])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    assign bank_rdata[bank] = macro_rdata[2 * land_row[bank][ROW_BITS-1:7] + bank];
  end

  // ----------------------------------------------------------------------
  // Sync header and parity flops, clock-gated by row groups
  // ----------------------------------------------------------------------

  logic [2:0] side_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_side
    wire [ROWS*3-1:0] side_bits;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic       group_clk;
      logic [2:0] rows [GROUP_ROWS];

      fxr_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_wen[bank] && (bank_wrow[bank][ROW_BITS-1:GROUP_BITS] == (ROW_BITS-GROUP_BITS)'(group))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        rows[bank_wrow[bank][GROUP_BITS-1:0]] <= bank_wside[bank];
      end

      for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_row
        assign side_bits[(group*GROUP_ROWS + row)*3 +: 3] = rows[row];
      end
    end

    assign side_read[bank] = side_bits[land_row[bank]*3 +: 3];
  end

  // ----------------------------------------------------------------------
  // Prefetch queue, one slot per pointer value modulo QUEUE_SLOTS
  // ----------------------------------------------------------------------

  // A bank fills every second slot, picked by the low bits of its row
  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
    localparam int BANK = slot % 2;

    logic        slot_clk;
    logic [66:0] entry;

    fxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_valid[BANK] && (land_row[BANK][QUEUE_BITS-2:0] == (QUEUE_BITS-1)'(slot / 2))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {side_read[BANK], bank_rdata[BANK]};
    end

    assign queue_data[slot*67 +: 67] = entry;
  end

endmodule
