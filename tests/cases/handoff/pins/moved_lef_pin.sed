# The clock pin of the abstract moved along x
/^  PIN clk$/,/^  END clk$/s/RECT  [0-9.]\+ /RECT  1.000 /
