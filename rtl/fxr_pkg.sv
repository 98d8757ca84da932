// ----------------------------------------------------------------------
// fxr_pkg.sv    Shared sizes and block codes
// ----------------------------------------------------------------------

package fxr_pkg;

  // Elastic buffer depth in blocks
  localparam int EB_DEPTH = 512;

  // Depth guard
  localparam bit EB_DEPTH_OK = (EB_DEPTH == 512) || (EB_DEPTH == 1024);

  // Elastic buffer geometry
  localparam int EB_MACROS     = EB_DEPTH / 128;
  localparam int EB_PTR_BITS   = $clog2(EB_DEPTH);
  localparam int PREFETCH      = 6;
  localparam int EB_LOW_LIMIT  = PREFETCH + 2;
  localparam int EB_HIGH_LIMIT = EB_DEPTH - PREFETCH - 2;

  // Latency target in output positions
  localparam int LATENCY_TARGET = EB_DEPTH / 2;

  // Calendar
  localparam int SLOTS        = 20;
  localparam int SPACING_BITS = 10;
  localparam int SPACING_STD  = 1023;

  // Overhead structure
  localparam int OH_PER_FRAME      = 8;
  localparam int FRAMES_PER_MF     = 32;
  localparam int OH_PER_MULTIFRAME = OH_PER_FRAME * FRAMES_PER_MF;

  // Deskew depth in blocks per instance
  localparam int DS_DEPTH    = 256;
  localparam int DS_PTR_BITS = $clog2(DS_DEPTH);

  // Block codes
  localparam logic [1:0]  SH_DATA     = 2'b01;
  localparam logic [1:0]  SH_CTRL     = 2'b10;
  localparam logic [7:0]  TYPE_OS     = 8'h4B;
  localparam logic [3:0]  OCODE_FLEXE = 4'h5;
  localparam logic [65:0] ERROR_BLOCK = {SH_CTRL, {8{7'h1E}}, 8'h1E};

  // Identity register values
  localparam logic [31:0] RECON_ID = 32'h4658_5231;
  localparam logic [31:0] TOP_ID   = 32'h4658_5430;

endpackage
