// PCS monitor constants

package pcs_pkg;

  // Line format
  localparam int TAPS              = 4;
  localparam int RECORD_BITS       = 5;
  localparam int RECORDS_PER_ROW   = 8;
  localparam int ROWS_PER_BLOCK    = 8;
  localparam int DATA_BLOCKS       = 18;
  localparam int ROWS_PER_FRAME    = ROWS_PER_BLOCK * DATA_BLOCKS;
  localparam int POSITIONS         = 1152;
  localparam int MESSAGE_POSITIONS = 1064;
  localparam logic [31:0] HEADER_WORD = 32'hECC78A4A;
  localparam logic [31:0] PILOT_WORD  = 32'h2BD1C66A;

  // BCH code
  localparam int FIELD_BITS  = 11;
  localparam int CORRECTION  = 8;
  localparam int SYNDROMES   = 2 * CORRECTION;

  // Store
  localparam int RECORDS_PER_WORD = 12;
  localparam int WORDS_PER_FRAME  = POSITIONS / RECORDS_PER_WORD;
  localparam int RING_WORDS       = 128;

  // Output blocks
  localparam int BLOCK_BITS       = 65;
  localparam int BLOCKS_PER_FRAME = 68;
  localparam int FLAG_BITS        = 4;
  localparam int FLAG_LEVEL1      = 0;
  localparam int FLAG_LEVEL2      = 1;
  localparam int FLAG_BLOCK_TYPE  = 2;
  localparam int FLAG_GAP         = 3;

  // Tap configuration copy: {unlock count, lock count, enable}
  localparam int CONFIG_BITS = 9;

endpackage
