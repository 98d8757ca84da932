// ----------------------------------------------------------------------
// fxr_pkg.sv    Shared sizes and block codes
// ----------------------------------------------------------------------

package fxr_pkg;

  // Elastic buffer depth in blocks: 512 in the base revision, 1,024 in
  // the deep-buffer derivative, whose configurations define FXR_EB_DEPTH
`ifdef FXR_EB_DEPTH
  localparam int EB_DEPTH = `FXR_EB_DEPTH;
`else
  localparam int EB_DEPTH = 512;
`endif

  // Depth guard
  localparam bit EB_DEPTH_OK = (EB_DEPTH == 512) || (EB_DEPTH == 1024);

  // Elastic buffer geometry
  localparam int EB_MACROS     = EB_DEPTH / 128;
  localparam int EB_PTR_BITS   = $clog2(EB_DEPTH);
  localparam int PREFETCH      = 6;
  localparam int EB_LOW_LIMIT  = PREFETCH + 2;
  localparam int EB_HIGH_LIMIT = EB_DEPTH - PREFETCH - 2;

  // Latency target in output positions, 256 at both depths: the deeper
  // buffer's added blocks are all burst headroom
  localparam int LATENCY_TARGET = 256;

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

  // Top level
  localparam int RECON_COUNT   = 4;
  localparam int DS_FILL_LIMIT = 252;

  // Ring header codes
  localparam logic [1:0] RING_OP_READ      = 2'b00;
  localparam logic [1:0] RING_OP_WRITE     = 2'b01;
  localparam logic [1:0] RING_OP_ENUMERATE = 2'b10;
  localparam logic [1:0] RING_OP_RESPONSE  = 2'b11;
  localparam logic [1:0] RING_OK           = 2'b00;
  localparam logic [1:0] RING_ERROR        = 2'b01;
  localparam logic [1:0] RING_BUSY         = 2'b10;
  localparam int         RING_TARGETS      = 5;

  // Prefetch queue slots, a power of two above PREFETCH
  localparam int QUEUE_SLOTS = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_SLOTS);

  // Crunched blocks between two overhead blocks, up to 20 x 1023
  localparam int GAP_BITS = 15;

  // Crunch ratio, unsigned 15.16
  localparam int RATIO_INT_BITS  = 15;
  localparam int RATIO_FRAC_BITS = 16;
  localparam int RATIO_BITS      = RATIO_INT_BITS + RATIO_FRAC_BITS;

  // Rate word and phase accumulator
  localparam int                    RATE_BITS     = 24;
  localparam int                    PHASE_BITS    = 24;
  localparam logic [PHASE_BITS-1:0] PHASE_DEFAULT = 24'hAA_AAAB;

  // Latency loop gains, integral limit and trim limit, as powers of two
  localparam int LOOP_P_SHIFT    = 9;
  localparam int LOOP_I_SHIFT    = 20;
  localparam int LOOP_I_LIMIT    = 8;
  localparam int LOOP_TRIM_LIMIT = 8;

  // Centring gives up below this target fill
  localparam int CENTRE_MIN_FILL = 10;
  localparam int CENTRE_MAX_RATIO = (LATENCY_TARGET << RATIO_FRAC_BITS) / CENTRE_MIN_FILL;

endpackage
