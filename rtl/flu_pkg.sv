// Doily-FLU shared sizes, field layouts and codes
package flu_pkg;

  // sizing
  localparam int WEIGHT_GROUPS = 16;
  localparam int WEIGHT_W      = 4;
  localparam int LINKS         = 128;
  localparam int LINK_W        = 7;
  localparam int DESTS         = 1024;
  localparam int DEST_W        = 10;
  localparam int HASH_W        = 16;
  localparam int TAG_W         = 13;
  localparam int POINTER_W     = 8;
  localparam int ROW_W         = 128;
  localparam int PIPES         = 4;
  localparam int LINKS_PER_GROUP = LINKS / WEIGHT_GROUPS;
  localparam int GROUP_W       = $clog2(WEIGHT_GROUPS);
  localparam int WEIGHT_ROW_W  = WEIGHT_GROUPS * WEIGHT_W;
  localparam int WEIGHT_MACROS = DESTS * WEIGHT_ROW_W / (256 * ROW_W);

  // total weight T: LINKS x 15 at most
  localparam int TOTAL_W       = $clog2(LINKS * 15 + 1);

  // broadcast write queue and its credits
  localparam int QUEUE_DEPTH   = 16;
  localparam int CREDIT_W      = $clog2(QUEUE_DEPTH + 1);
  localparam int STARVE_CYCLES = 32;

  // A forced slot reaches the macros three cycles after it is asked for, so
  // the request goes out early enough for the write to land by the 32nd cycle.
  localparam int FORCE_LEAD    = 3;

  // keepalive
  localparam int PRESCALE_W    = 16;
  localparam int AGE_W         = 12;

  // scan chains of each level
  localparam int PIPE_CHAINS   = 4;
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS    = 2;
  localparam int SCAN_CHAINS   = PIPES * PIPE_CHAINS + ENGINE_CHAINS + TOP_CHAINS;

  // header fields
  localparam int HDR_W         = 48;
  localparam int HDR_DEST_LSB  = 0;
  localparam int HDR_HASH_LSB  = 10;
  localparam int HDR_MODE_LSB  = 26;
  localparam int HDR_SRC_LSB   = 28;
  localparam int HDR_TAG_LSB   = 35;

  // result fields
  localparam int RES_W         = 32;
  localparam int RES_TAG_LSB   = 0;
  localparam int RES_SRC_LSB   = 13;
  localparam int RES_LINK_LSB  = 20;
  localparam int RES_MODE_LSB  = 27;
  localparam int RES_STATUS_LSB = 29;
  localparam int RES_PARITY_BIT = 31;

  // lookup modes and result status
  localparam logic [1:0] MODE_HASH    = 2'd0;
  localparam logic [1:0] MODE_POINTER = 2'd1;
  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'd1;
  localparam logic [1:0] STATUS_BAD_MODE = 2'd2;

  // table bus commands and tables
  localparam logic [1:0] TAB_BUF_WRITE = 2'd0;
  localparam logic [1:0] TAB_BUF_READ  = 2'd1;
  localparam logic [1:0] TAB_ROW_READ  = 2'd2;
  localparam logic [1:0] TAB_ROW_WRITE = 2'd3;
  localparam logic [1:0] TABLE_REACH   = 2'd0;
  localparam logic [1:0] TABLE_WEIGHT  = 2'd1;
  localparam logic [1:0] TABLE_POINTER = 2'd2;

  // MBIST bus operations
  localparam logic [1:0] BIST_NOP   = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ  = 2'd2;

  // macro numbers: pipe p owns PIPE_MACROS of them from p * PIPE_MACROS, the engine the last four
  localparam int PIPE_MACROS   = 4 + WEIGHT_MACROS + 1;
  localparam int ENGINE_MACROS = 4;
  localparam int MACROS        = PIPES * PIPE_MACROS + ENGINE_MACROS;
  localparam int MACRO_W       = $clog2(MACROS);

endpackage
