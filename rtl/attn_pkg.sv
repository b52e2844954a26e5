// Cluster-wide sizes
package attn_pkg;

  parameter int LANES = 16;
  parameter int TILES = 8;
  parameter int HEAD_DIM = 64;
  parameter int BLOCK_KEYS = 32;
  parameter int BLOCK_BEATS = BLOCK_KEYS / LANES;
  parameter int KEY_BEATS = BLOCK_KEYS * HEAD_DIM / LANES;
  parameter int VALUE_BEATS = HEAD_DIM * BLOCK_KEYS / LANES;
  parameter int GAP_CYCLES = 52;
  parameter int DRAIN_DELAY = 24;
  parameter int DRAIN_STEP = 4;

endpackage
