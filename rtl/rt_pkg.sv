// Protea-RTT sizes and formats
package rt_pkg;

  // Array and tile sizes
  localparam int TILES = 8;
  localparam int SLOTS = 7;
  localparam int STACK_DEPTH = 6;
  localparam int TRAIL_LEVELS = 16;
  localparam int LEAF_ENTRIES = 2;
  localparam int NRSP_DEPTH = 8;

  // Credit loop of a tile link, and so the depth of each receiving queue
  localparam int LINK_DEPTH = 4;

  // Stack and postponed-leaf entries
  localparam int STACK_ENTRY_W = 47;
  localparam int LEAF_ENTRY_W = 36;

  // Box-test latency from the tile input register to the mask register
  localparam int BOX_STAGES = 8;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 44;
  localparam int TOP_SCAN_CHAINS = 64;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Port widths
  localparam int RAY_W = 272;
  localparam int RAY_BEAT_W = 136;
  localparam int ADDR_W = 40;
  localparam int NODE_W = 512;
  localparam int TAG_W = 8;
  localparam int LEAF_W = 64;
  localparam int HIT_W = 80;
  localparam int RESULT_W = 64;
  localparam int SLOT_W = 4;
  localparam int TILE_W = 3;

  // Result status codes
  localparam logic [1:0] STATUS_MISS = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

endpackage
