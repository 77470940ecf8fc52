// ---------------------------------------------------------------
// fitter_pkg.sv : shared sizes and field layouts
// ---------------------------------------------------------------
package fitter_pkg;

  // Array sizes
  localparam int LAYERS        = 6;
  localparam int SEED_LAYER    = 2;
  localparam int TILES         = 4;
  localparam int LANES         = 3;
  localparam int CONTEXTS      = 8;
  localparam int CONTEXT_BITS  = 3;

  // Hit word
  localparam int STRIP_BITS    = 6;
  localparam int TDC_BITS      = 13;
  localparam int WINDOW_BITS   = 8;

  // Conditioned values and cluster record
  localparam int POS_BITS      = 12;
  localparam int TIME_BITS     = 11;
  localparam int WIDTH_BITS    = 3;
  localparam int RECORD_BITS   = 32;
  localparam int CLUSTER_SLOTS = 32;
  localparam int RING_WINDOWS  = 8;

  // Candidate
  localparam int HIT_BITS      = POS_BITS + TIME_BITS;
  localparam int HITS_BITS     = LAYERS * HIT_BITS;
  localparam int INDEX_BITS    = 5;
  localparam int TAG_BITS      = WINDOW_BITS + INDEX_BITS;

  // Coefficient row
  localparam int WEIGHT_BITS   = 14;
  localparam int WORD_BITS     = 3 * LAYERS * WEIGHT_BITS;
  localparam int ROW_BITS      = 256;
  localparam int FRACTION_BITS = 11;

  // Settings and results
  localparam int RADIUS_BITS   = 12;
  localparam int RADII_BITS    = LAYERS * RADIUS_BITS;
  localparam int CUT_BITS      = 16;
  localparam int OUT_BITS      = 16;
  localparam int TRACK_BITS    = 64;

endpackage
