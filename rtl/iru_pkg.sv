// Tile geometry and store sizing
package iru_pkg;

  localparam int TILE_SIDE = 128;

  localparam int BLOCKS = TILE_SIDE / 8;
  localparam int GROUPS = BLOCKS / 8;
  localparam int SLOTS = 131072 / (TILE_SIDE * TILE_SIDE);
  localparam int TILE_WORDS = BLOCKS * BLOCKS / 8;

  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int POS_BITS = $clog2(TILE_SIDE + 1);
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  localparam int RECORD_DEPTH = SLOTS;
  localparam int COUNT_BITS = 24;

  localparam logic [3:0] HEADER_SIGNATURE = 4'b1010;

endpackage
