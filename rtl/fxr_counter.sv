// ----------------------------------------------------------------------
// fxr_counter.sv    Clock-gated 32-bit event counter
// ----------------------------------------------------------------------

module fxr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  events,
  input  logic        write,
  input  logic [31:0] write_value,

  output logic [31:0] value
);

  logic counter_clk;

  fxr_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || (events != 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A write wins over an event in the same cycle
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (write) begin
      value <= write_value;
    end else begin
      value <= value + {30'd0, events};
    end
  end

endmodule
