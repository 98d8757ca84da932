// ----------------------------------------------------------------------
// fxr_deskew_sideband.sv    Deskew sideband flops, one bank
// ----------------------------------------------------------------------

module fxr_deskew_sideband (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       wr_en,
  input  logic [6:0] wr_addr,
  input  logic [2:0] wr_data,
  input  logic [6:0] rd_addr,
  output logic [2:0] rd_data
);

  localparam int ROWS       = 128;
  localparam int GROUP_ROWS = 16;
  localparam int GROUPS     = ROWS / GROUP_ROWS;

  logic [ROWS-1:0][2:0] rows;
  logic [GROUPS-1:0]    group_enable;
  logic [GROUPS-1:0]    group_clk;

  // Row groups, one clock gate each
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_enable[group] = wr_en && (wr_addr[6:4] == 3'(group));

    fxr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_row
      logic [2:0] row_bits;

      always_ff @(posedge group_clk[group]) begin
        if (wr_addr[3:0] == 4'(row)) begin
          row_bits <= wr_data;
        end
      end

      assign rows[group*GROUP_ROWS+row] = row_bits;
    end
  end

  // Read
  assign rd_data = rows[rd_addr];

endmodule
