// =============================================================================
// nufenen_pkg.sv : shared widths and constants
// =============================================================================

package nufenen_pkg;

  // ---------------------------------------------------------------------------
  // Front-end frame
  // ---------------------------------------------------------------------------
  localparam int LANES          = 40;
  localparam int FRAME_BITS     = 80;
  localparam int CROSSING_BITS  = 12;
  localparam int FIFO_BITS      = FRAME_BITS + 2 + CROSSING_BITS;
  localparam int OVERFLOW_BITS  = 10;

  // ---------------------------------------------------------------------------
  // Image
  // ---------------------------------------------------------------------------
  localparam int PIXEL_ROWS     = 16;
  localparam int PIXEL_COLUMNS  = 120;
  localparam int STRIPS         = 120;
  localparam int REGION_COLUMNS = 30;
  localparam int MAX_CLUSTERS   = 8;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  localparam int LB_ADDR_BITS   = 9;
  localparam int LB_DEPTH       = 512;
  localparam int LATENCY_RESET  = 500;
  localparam int LATENCY_MIN    = 2;
  localparam int LATENCY_MAX    = 505;
  localparam int DR_DEPTH       = 512;

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // Pixel count 15 cannot occur in an event header, and no nibble rotation of
  // this word equals it, so a receiver can find the word boundary from it.
  localparam logic [63:0] IDLE_WORD = 64'hB2E1_BC3F_0F1E_2D4B;

  localparam logic [31:0] CHIP_ID   = 32'h4E31_4443;

endpackage
