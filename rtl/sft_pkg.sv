// ============================================================================
// sft_pkg.sv : shared sizes and records of ypsilanti-SFT
// ============================================================================

`ifndef SFT_LANES
`define SFT_LANES 4
`endif

package sft_pkg;

  // Strip lanes per tile
  localparam int LANES = `SFT_LANES;

  // Plane geometry
  localparam int STRIPS       = 2048;
  localparam int BEATS        = 256;
  localparam int WIN_STRIPS   = 8;
  localparam int LAST_START   = STRIPS - WIN_STRIPS;

  // Tiles and contexts
  localparam int TILES        = 8;
  localparam int CONTEXTS     = 8;
  localparam int TILE_CREDITS = 10;
  localparam int RESULT_DEPTH = 16;
  localparam int BANK_DEPTH   = 16;

  // Arithmetic shifts and limits
  localparam int AMP_SHIFT    = 14;
  localparam int POS_SHIFT    = 16;
  localparam int POS_STEP_MAX = 16;
  localparam int POS_MAX      = 127;

  // Window record
  typedef struct packed {
    logic [9:0]        number;
    logic              tag;
    logic [10:0]       start;
    logic [2:0]        off_b;
    logic [2:0]        off_a;
    logic              pair;
    logic [7:0][15:0]  strips;
  } window_t;

  localparam int WINDOW_BITS = $bits(window_t);

  // Cluster record
  typedef struct packed {
    logic              tag;
    logic              last;
    logic              shower;
    logic [9:0]        number;
    logic [14:0]       position;
    logic [15:0]       amp;
  } cluster_t;

  localparam int CLUSTER_BITS = $bits(cluster_t);

  // End of a plane's scan, from the peak finder to the collector
  typedef struct packed {
    logic              frame_error;
    logic [10:0]       windows;
    logic [15:0]       plane_number;
    logic              tag;
  } plane_end_t;

endpackage
