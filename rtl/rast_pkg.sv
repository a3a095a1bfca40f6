// ============================================================================
// rast_pkg.sv
// Shared widths, formats and records
// ============================================================================

package rast_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int PIXELS_PER_STAMP   = 4;
  localparam int SAMPLES_PER_PIXEL  = 4;
  localparam int SAMPLES_PER_STAMP  = PIXELS_PER_STAMP * SAMPLES_PER_PIXEL;
  localparam int TILES              = 8;
  localparam int TILE_LATENCY       = 7;
  localparam int PROFILE_WEIGHTS    = 32;
  localparam int PROFILE_BITS       = PROFILE_WEIGHTS * 8;
  localparam int PROFILES           = 64;

  // ==========================================================================
  // Scan
  // ==========================================================================

  localparam int TILE_SCAN_CHAINS   = 4;
  localparam int TOP_CLK_CHAINS     = 8;
  localparam int TOP_ACLK_CHAINS    = 1;
  localparam int SCAN_CHAINS        = TILES * TILE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_ACLK_CHAINS;

  // ==========================================================================
  // Number formats (fraction bits)
  // ==========================================================================

  localparam int COORD_FRAC         = 8;    // s15.8 endpoints, u4.8 half-width
  localparam int UNIT_FRAC          = 26;   // unit vector and walker distances
  localparam int TILE_UNIT_FRAC     = 14;   // unit vector broadcast to the tiles
  localparam int DIST_FRAC          = 10;   // stamp distances and line length in the tiles

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int COORD_W            = 24;   // s15.8
  localparam int HALF_WIDTH_W       = 12;   // u4.8
  localparam int PROFILE_INDEX_W    = 6;
  localparam int LINE_ID_W          = 14;
  localparam int PRIM_W             = 4 * COORD_W + HALF_WIDTH_W + PROFILE_INDEX_W + LINE_ID_W;

  localparam int STAMP_COORD_W      = 12;   // stamp column or row on screen
  localparam int ROW_W              = 18;   // signed stamp row, may lie off screen
  localparam int UNIT_W             = 28;   // s1.26
  localparam int WALK_PERP_W        = 34;   // s7.26
  localparam int WALK_AXIAL_W       = 45;   // s18.26
  localparam int BAND_W             = 5;    // band half-extent in rows, at most 17

  localparam int TILE_UNIT_W        = 16;   // s1.14
  localparam int ST_PERP_W          = 19;   // s8.10
  localparam int ST_AXIAL_W         = 29;   // s18.10
  localparam int LENGTH_W           = 27;   // u17.10
  localparam int COVERAGE_W         = 8 * PIXELS_PER_STAMP;

  localparam int ORIGIN_W           = 2 * STAMP_COORD_W;
  localparam int COV_WORD_W         = TILES * COVERAGE_W + TILES * ORIGIN_W + TILES + LINE_ID_W + 1;

  // ==========================================================================
  // Primitive record, as received on prim_
  // ==========================================================================

  typedef struct packed {
    logic signed [COORD_W-1:0]       x0;
    logic signed [COORD_W-1:0]       y0;
    logic signed [COORD_W-1:0]       x1;
    logic signed [COORD_W-1:0]       y1;
    logic        [HALF_WIDTH_W-1:0]  half_width;
    logic        [PROFILE_INDEX_W-1:0] profile;
    logic        [LINE_ID_W-1:0]     line_id;
  } prim_t;

  // ==========================================================================
  // Operands broadcast to every tile with a line's first stamp
  // ==========================================================================

  typedef struct packed {
    logic signed [TILE_UNIT_W-1:0]   ux;
    logic signed [TILE_UNIT_W-1:0]   uy;
    logic        [HALF_WIDTH_W-1:0]  half_width;
    logic        [LENGTH_W-1:0]      length;
    logic        [PROFILE_BITS-1:0]  profile;
  } operands_t;

  // ==========================================================================
  // Line record, from setup to the walker
  // ==========================================================================

  typedef struct packed {
    logic [LINE_ID_W-1:0]            line_id;
    logic                            empty;       // no column on screen
    logic                            swap;        // y is the major axis
    logic [STAMP_COORD_W-1:0]        col_first;
    logic [STAMP_COORD_W-1:0]        col_last;
    logic signed [ROW_W-1:0]         row_centre;  // centre row of col_first
    logic signed [WALK_PERP_W-1:0]   perp;        // at (col_first, row_centre)
    logic signed [WALK_AXIAL_W-1:0]  axial;       // at (col_first, row_centre)
    logic signed [UNIT_W-1:0]        unit_major;
    logic signed [UNIT_W-1:0]        unit_minor;
    logic [BAND_W-1:0]               band;
    operands_t                       operands;
  } line_t;

endpackage
