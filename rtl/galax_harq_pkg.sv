// Galax-HARQ constants

package galax_harq_pkg;

  // sizing
  localparam int NUM_CODEBOOKS = 8;
  localparam int CODEBOOK_POINTS = 16;
  localparam int POINT_BITS = 12;
  localparam int CODEBOOK_BITS = CODEBOOK_POINTS * POINT_BITS;

  // words and banks
  localparam int LANES = 16;
  localparam int LLR_BITS = 6;
  localparam int WORD_LLR_BITS = LANES * LLR_BITS;
  localparam int PAIRS = 8;
  localparam int INDEX_BITS = 4;
  localparam int DATA_BITS = PAIRS * INDEX_BITS;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;
  localparam int BANKS = 16;
  localparam int ROWS = 2048;
  localparam int ROW_BITS = 11;

  // codeblock table
  localparam int IDS = 64;
  localparam int ID_BITS = 6;
  localparam int TABLE_BITS = 28;

  // egress
  localparam int DECODER_CREDITS = 8;

  // scan
  localparam int SCAN_CHAINS = 18;

  // ERROR register bits
  localparam int ERR_LENGTH_ZERO = 0;
  localparam int ERR_RESERVED = 1;
  localparam int ERR_UNALLOCATED = 2;
  localparam int ERR_OVER_ALLOCATION = 3;
  localparam int ERR_NO_STORED_DATA = 4;
  localparam int ERR_LENGTH_MISMATCH = 5;
  localparam int ERR_ALLOC_REFUSED = 6;
  localparam int ERR_CB_REFUSED = 7;
  localparam int ERR_ECC_CORRECTED = 8;
  localparam int ERR_ECC_UNCORRECTABLE = 9;
  localparam int ERROR_BITS = 10;

endpackage
