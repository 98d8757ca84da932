// ----------------------------------------------------------------------
// depth_probe.sv    Elastic buffer depth as elaborated
// ----------------------------------------------------------------------

module fxr_depth_probe #(
  parameter int BLOCKS = 0,
  parameter int MACROS = 0
) ();

  int expected;

  // Stop at time zero, so that a run at the wrong depth ends with no
  // verdict of its own
  initial begin
    if (!$value$plusargs("xprop_depth=%d", expected)) begin
      $fatal(1, "xprop depth: no +xprop_depth given for %m");
    end
    if (BLOCKS != expected) begin
      $fatal(1, "xprop depth: %m holds %0d blocks in %0d macros, expected %0d blocks", BLOCKS, MACROS, expected);
    end
    $display("xprop depth: %m holds %0d blocks in %0d macros", BLOCKS, MACROS);
  end

endmodule

bind fxr_ebuf fxr_depth_probe #(.BLOCKS(2 * ROWS), .MACROS(EB_MACROS)) u_depth_probe ();
