# The active select takes a register write one cycle late
/^  \/\/ Base revision: follow the control register$/i\
  logic select_delayed;\
\
  always_ff @(posedge clk) begin\
    select_delayed <= mask_sel;\
  end\

s/^      active_sel     <= mask_sel;$/      active_sel     <= select_delayed;/
