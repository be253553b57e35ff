package acl_pkg;

  // Engine sizes
  localparam int NUM_SLICES = 8;
  localparam int NUM_PORTS = 4;
  localparam int NUM_FIELDS = 4;
  localparam int NUM_SLOTS = 32;
  localparam int NUM_CONTEXTS = 12;
  localparam int SLOT_BITS = 6;
  localparam int CONTEXT_BITS = 4;
  localparam int SLICE_BITS = 3;
  localparam int ID_BITS = SLICE_BITS + SLOT_BITS;

  // Line and node formats
  localparam int KEY_BITS = 128;
  localparam int FIELD_BITS = 32;
  localparam int ADDR_BITS = 32;
  localparam int BEAT_BITS = 256;
  localparam int BOUNDARIES = 15;
  localparam int ROOT_ADDR_BITS = 8;
  localparam int ROOT_MACROS = 8;
  localparam int ROOT_WORD_BITS = 64;
  localparam int RULE_BITS = 8;
  localparam int ACTION_BITS = 8;
  localparam int TAG_BITS = 16;

  // DRAM banks and per-bank limit
  localparam int BANK_BITS = 5;
  localparam int LIMIT_BITS = 6;

  // Bitmap buffer words
  localparam int BITMAP_ADDR_BITS = 6;
  localparam int ACTION_WORD_BASE = 48;

  // Configuration bus to the slices
  localparam int CFG_DATA_BITS = 64;

endpackage
