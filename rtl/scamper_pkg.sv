// Shared widths and sizes
package scamper_pkg;

  localparam int ENGINE_COUNT = 4;
  localparam int SEQ_WIDTH = 10;
  localparam int DESC_WIDTH = 128;
  localparam int STATE_WIDTH = 128;
  localparam int PRIM_WIDTH = 256;
  localparam int PAIR_WIDTH = 2 * PRIM_WIDTH;

  // State words in one gap, 0 to 256
  localparam int GAP_WIDTH = 9;

  // Link credits each engine holds after reset
  localparam int ENGINE_CREDITS = 4;

  // Reorder buffer, two banks of four 128 x 64 macros
  localparam int BUFFER_ENTRIES = 256;
  localparam int BUFFER_ADDR_WIDTH = 8;
  localparam int MACRO_WORDS = 128;
  localparam int MACRO_ADDR_WIDTH = 7;
  localparam int MACRO_BITS = 64;

  // Batch-table entries in each partition, accepted range 32 to 60. The
  // deepest table comes nearest the planned partition size, since the
  // partition synthesizes well under it at every depth.
  localparam int BATCH_TABLE_DEPTH = 60;

  // State-bundle FIFO
  localparam int STATE_FIFO_ENTRIES = 256;

  // Configuration
  localparam int COORD_WIDTH = 16;
  localparam int TILE_SHIFT_WIDTH = 4;

  // Scan chains
  localparam int CORE_CHAINS = 16;
  localparam int PART_CHAINS = 4;

endpackage
