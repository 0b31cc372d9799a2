package dpu_pkg;

  // sizing
  localparam int COLUMNS = 2;
  localparam int TILES = 4;
  localparam int LANES = 8;

  // operand and result links
  localparam int BEAT_BITS = 256;
  localparam int VEC_BITS = LANES * 16;
  localparam int RES_BITS = 128;

  // row, chunk and pass counters
  localparam int ROW_BITS = 7;
  localparam int CHUNK_BITS = 8;
  localparam int PASS_BITS = 4;

  // accumulator record of one column
  localparam int WORD_BITS = 41;
  localparam int EXP_BITS = 10;
  localparam int REC_BITS = 96;
  localparam int REC_S_LSB = 0;
  localparam int REC_C_LSB = 41;
  localparam int REC_E_LSB = 82;
  localparam int REC_NZERO = 92;
  localparam int REC_NINF = 93;
  localparam int REC_PINF = 94;
  localparam int REC_NAN = 95;
  localparam int ROW_REC_BITS = COLUMNS * REC_BITS;

  // chunk from align_csa
  localparam int CHUNK_WORD_BITS = 28;
  localparam int PEXP_BITS = 9;
  localparam int GUARD_BITS = 7;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 2 + TILES * TILE_CHAINS;

endpackage
