// Lochinver-HJP constants

package hjp_pkg;

  // beat and row format
  localparam int ROWS          = 4;
  localparam int ROW_W         = 384;
  localparam int BEAT_W        = ROWS * ROW_W;
  localparam int KEY_W         = 32;
  localparam int ATTR_W        = 32;
  localparam int KEY_LSB       = 32;
  localparam int SLOT_LSB      = 256;
  localparam int KEYS          = 4;
  localparam int SLOTS         = 4;

  // hash and table
  localparam int BANKS         = 16;
  localparam int BANK_W        = 4;
  localparam int BUCKETS       = 256;
  localparam int BUCKET_W      = 8;
  localparam int WORD_W        = 128;
  localparam int ENTRY_W       = 64;

  // row buffer pool
  localparam int POOL_MACROS   = 6;
  localparam int POOL_DEPTH    = 64;
  localparam int POOL_ADDR_W   = 6;
  localparam int POOL_WORD_W   = 256;
  localparam int CREDITS       = 64;
  localparam int CREDIT_W      = 7;

  // macros
  localparam int PART_MACROS   = BANKS + POOL_MACROS;
  localparam int PARTITIONS    = 4;
  localparam int TOP_MACROS    = PARTITIONS * PART_MACROS;

  // scan
  localparam int PART_CHAINS   = 18;
  localparam int TOP_CHAINS    = 12;

  // table-load header
  localparam int TL_OP_LSB     = 0;
  localparam int TL_TARGET_LSB = 2;
  localparam int TL_BANK_LSB   = 8;
  localparam int TL_BUCKET_LSB = 12;
  localparam int TL_COUNT_LSB  = 20;
  localparam int TL_COUNT_W    = 9;
  localparam logic [1:0] TL_OP_WRITE = 2'd0;
  localparam logic [1:0] TL_OP_CLEAR = 2'd1;

  // register reset values
  localparam logic [31:0] HASH_MULT_RESET    = 32'h9E37_79B1;
  localparam logic [11:0] AGE_LIMIT_RESET    = 12'd256;
  localparam logic [7:0]  FLUSH_CYCLES_RESET = 8'd8;

endpackage
