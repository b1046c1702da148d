// Brocket-MCE shared sizes and field positions
package mce_pkg;

  // Block sizes
  localparam int CHANNELS = 8;
  localparam int BANKS = 24;
  localparam int BANK_W = 6;
  localparam int EPB = 128 / BANKS;
  localparam int QADDR_W = 7;
  localparam int SEQ_W = 9;
  localparam int EPOCH_W = 5;
  localparam int SEQ_HOLD = 224;
  localparam int HOLD_LIMIT = 1024;
  localparam int SYNC_LAT = 10;
  localparam int RESET_WAIT = 480;
  localparam int SCAN_CHAINS = 4;

  // Request packet
  localparam int PKT_KIND = 63;
  localparam int PKT_WRITE = 62;
  localparam int PKT_TAG_LSB = 52;
  localparam int PKT_ROW_LSB = 17;
  localparam int PKT_BANK_LSB = 11;
  localparam int PKT_CHAN_LSB = 8;
  localparam int PKT_COL_LSB = 0;
  localparam int PKT_CFG_INDEX_LSB = 48;

  localparam int TAG_W = 10;
  localparam int ROW_W = 15;
  localparam int COL_W = 8;
  localparam int CHAN_W = 3;

  // Queue SRAM entry
  localparam int ENT_VALID = 0;
  localparam int ENT_COL_LSB = 1;
  localparam int ENT_ROW_LSB = 9;
  localparam int ENT_TAG_LSB = 24;
  localparam int ENT_WRITE = 34;
  localparam int ENT_SEQ_LSB = 35;
  localparam int ENT_EPOCH_LSB = 44;

  // Configuration indexes
  localparam int CFG_TRCD = 0;
  localparam int CFG_TRP = 1;
  localparam int CFG_TRAS = 2;
  localparam int CFG_TRC = 3;
  localparam int CFG_TRRD = 4;
  localparam int CFG_TFAW = 5;
  localparam int CFG_TCCD = 6;
  localparam int CFG_TWTR = 7;
  localparam int CFG_TWR = 8;
  localparam int CFG_TRTP = 9;
  localparam int CFG_TREFI = 10;
  localparam int CFG_TRFC = 11;
  localparam int CFG_ACT_BUDGET = 12;
  localparam int CFG_ACT_WINDOW = 13;

  // Reset values, the slowest legal ones
  localparam int RST_TRCD = 32;
  localparam int RST_TRP = 32;
  localparam int RST_TRAS = 64;
  localparam int RST_TRC = 96;
  localparam int RST_TRRD = 16;
  localparam int RST_TFAW = 64;
  localparam int RST_TCCD = 8;
  localparam int RST_TWTR = 16;
  localparam int RST_TWR = 32;
  localparam int RST_TRTP = 16;
  localparam int RST_TREFI = 6240;
  localparam int RST_TRFC = 480;
  localparam int RST_ACT_BUDGET = 8;
  localparam int RST_ACT_WINDOW = 16;

  // Row command codes
  localparam logic [2:0] ROW_NOP = 3'd0;
  localparam logic [2:0] ROW_ACT = 3'd1;
  localparam logic [2:0] ROW_PRE = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REF = 3'd4;

  // Column command codes
  localparam logic [1:0] COL_NOP = 2'd0;
  localparam logic [1:0] COL_RD = 2'd1;
  localparam logic [1:0] COL_WR = 2'd2;

endpackage
