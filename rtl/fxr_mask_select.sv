// ----------------------------------------------------------------------
// fxr_mask_select.sv    Active calendar mask select
// ----------------------------------------------------------------------

module fxr_mask_select (
  input  logic clk,
  input  logic rst_n,

  input  logic mask_sel,

  output logic active_sel,
  output logic select_changed
);

  // Base revision: follow the control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_sel     <= 1'b0;
      select_changed <= 1'b0;
    end else begin
      active_sel     <= mask_sel;
      select_changed <= (mask_sel != active_sel);
    end
  end

endmodule
