// Shiel-RSE package

package rse_pkg;

  // sizing
  localparam int REGIONS = 16;
  localparam int RW = $clog2(REGIONS);

  // slices and scan
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = SLICE_CHAINS + TOP_CHAINS + 1;

  // records
  localparam int LINE_W = 40;
  localparam int STREAM_W = 8;
  localparam int TAG_W = 8;
  localparam int TAGS = 256;
  localparam int REC_W = 48;
  localparam int ACK_W = 16;

  // bitmap
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int IDX_W = 16;

  // credits
  localparam int ISSUE_CREDITS = 8;
  localparam int REISSUE_SLOTS = 2;

  // ring
  localparam int RING_W = 48;
  localparam int RING_ADDR_W = 14;
  localparam logic [2:0] RING_WINDOW = 3'b010;
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESP_OK = 2'b10;
  localparam logic [1:0] OP_RESP_ERR = 2'b11;

  // slice configuration bus
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  // acknowledgment policy
  localparam int RETRY_W = 2;
  localparam int QUARANTINE_CYCLES = 2048;

  // slice bitmap
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int BIT_W = IDX_W - BANK_W - ROW_W;
  localparam int WORD_W = 2 ** BIT_W;
  localparam int WORD_INDEX_W = BANK_W + ROW_W;
  localparam int SCAN_WORDS = 16;
  localparam int SCAN_GROUP_W = WORD_INDEX_W - $clog2(SCAN_WORDS);
  localparam int ROW_GROUP = 16;
  localparam int ROW_GROUP_W = $clog2(ROW_GROUP);
  localparam int ROW_GROUPS = ROWS / ROW_GROUP;

  // slice register addresses
  localparam int CFG_WORD_W = 3;
  localparam int CFG_ENTRY_W = CFG_ADDR_W - CFG_WORD_W;
  localparam int STATUS_ENTRY = 31;

endpackage
