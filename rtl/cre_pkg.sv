// Shared sizes and codes of the collective reduction engine.
package cre_pkg;

  // SIZES
  localparam int LANES = 2;                // adder trees per tile, 1 or 2
  localparam int TILES = 12;
  localparam int SLICE_BITS = 64;
  localparam int FLIT_BITS = TILES * SLICE_BITS;
  localparam int LINK_DEPTH = 16;          // link receive queue entries
  localparam int LOCAL_DEPTH = 4;          // local operand queue entries
  localparam int LOUT_DEPTH = 16;          // local output queue entries
  localparam int CHUNK_WORDS = 256;
  localparam int RAMS = 3;
  localparam int RAM_BITS = FLIT_BITS / RAMS;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // PORT ORDER
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int LOCAL = 4;

  // FLIT TYPES
  localparam logic [3:0] TYPE_DATA = 4'h0;
  localparam logic [3:0] TYPE_CONFIG = 4'h1;

  // ROLES
  localparam logic [1:0] ROLE_OFF = 2'd0;
  localparam logic [1:0] ROLE_PARENT = 2'd1;
  localparam logic [1:0] ROLE_CHILD = 2'd2;
  localparam logic [1:0] ROLE_BYPASS = 2'd3;

  // OUTPUT SOURCES
  localparam logic [2:0] SRC_NORTH = 3'd0;
  localparam logic [2:0] SRC_EAST = 3'd1;
  localparam logic [2:0] SRC_SOUTH = 3'd2;
  localparam logic [2:0] SRC_WEST = 3'd3;
  localparam logic [2:0] SRC_REDUCE = 3'd4;

  // FP32
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

endpackage
