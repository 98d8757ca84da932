// ----------------------------------------------------------------------
// fxr_top_counter.sv    Clock-gated 32-bit event counter
// ----------------------------------------------------------------------

module fxr_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic [3:0]  increment,
  output logic [31:0] value
);

  logic        counter_clk;
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;

  fxr_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || write || carry || (increment != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // The carry into the upper half is registered to keep the adders short.
  // The value read adds a pending carry back in.
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else if (write) begin
      low   <= wdata[15:0];
      high  <= wdata[31:16];
      carry <= 1'b0;
    end else begin
      {carry, low} <= {1'b0, low} + 17'(increment);
      high         <= high + 16'(carry);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
