// Sizes and formats shared by the tile and the top.
package dbf_pkg;

  // ARRAY
  localparam int LANES = 3;                               // MAC lanes per tile, 3 or 4
  localparam int LAYERS = 8;
  localparam int BRANCHES = 32;
  localparam int GROUPS = (BRANCHES + LANES - 1) / LANES; // core cycles per RE
  localparam int CASCADE_LATENCY = 3;                     // psum_in to psum_out, port registers included

  // NUMBER FORMATS
  localparam int IQ_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 10;
  localparam int WEIGHT_FRACTION = 9;
  localparam int PSUM_WIDTH = 30;
  localparam int LANE_WIDTH = 2 * PSUM_WIDTH;
  localparam int CASCADE_WIDTH = LANES * LANE_WIDTH;

  // BEAM
  localparam int BRANCH_WEIGHT_WIDTH = 2 * WEIGHT_WIDTH;
  localparam int BEAM_WIDTH = BRANCHES * BRANCH_WEIGHT_WIDTH; // 640
  localparam int BEAM_WORD_WIDTH = 128;
  localparam int BEAM_WORDS = BEAM_WIDTH / BEAM_WORD_WIDTH;   // 5 macros, 5 weight beats

  // TILE
  localparam int PRODUCT_WIDTH = IQ_WIDTH + WEIGHT_WIDTH + 1; // exact complex product, 27 bits
  localparam int TILE_DEPTH = 6;                              // RE start in S0 to its group 0 on psum_out

endpackage
