// Shared constants
package pcs_pkg;

  // Buffer entry fields
  localparam int ENTRY_WIDTH = 16;
  localparam int ENTRY_CTRL = 8;
  localparam int ENTRY_CODE_ERROR = 9;
  localparam int ENTRY_DISPARITY_ERROR = 10;
  localparam int ENTRY_NO_SYNC = 11;
  localparam int ENTRY_IDLE_DELETED = 12;
  localparam int ENTRY_STAMP_BYTE = 13;
  localparam int ENTRY_CUT = 14;

  // Control code groups as decoded bytes
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  // Data code groups of the ordered sets
  localparam logic [7:0] D5_6 = 8'hC5;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] D2_2 = 8'h42;

  // Port speeds
  localparam logic [1:0] SPEED_10 = 2'b00;
  localparam logic [1:0] SPEED_100 = 2'b01;
  localparam logic [1:0] SPEED_1000 = 2'b10;

  // Buffer marks, in entries
  localparam int BUFFER_HIGH_MARK = 24;
  localparam int BUFFER_LOW_MARK = 8;

  // Counter indices
  localparam int STAT_RX_OCTETS = 0;
  localparam int STAT_TX_OCTETS = 1;
  localparam int STAT_RX_CODE_ERRORS = 2;
  localparam int STAT_RX_DISPARITY_ERRORS = 3;
  localparam int STAT_RX_IDLE_INSERTS = 4;
  localparam int STAT_RX_IDLE_DELETES = 5;
  localparam int STAT_RX_FALSE_CARRIERS = 6;
  localparam int STAT_TX_FRAMES = 7;
  localparam int STAT_TX_ERROR_FRAMES = 8;
  localparam int STAT_TX_FRAGMENTS = 9;
  localparam int STAT_RX_FRAMES = 10;
  localparam int STAT_RX_FRAGMENTS = 11;
  localparam int STAT_RX_ERROR_FRAMES = 12;
  localparam int STAT_RX_CUT_FRAMES = 13;
  localparam int STAT_RX_SYNC_LOSSES = 14;
  localparam int STAT_AN_RESTARTS = 15;
  localparam int STAT_RX_FRAMES_64 = 16;
  localparam int STAT_RX_BROADCAST = 23;
  localparam int STAT_RX_MULTICAST = 24;
  localparam int STAT_TX_FRAMES_64 = 25;

  // Counter classes
  localparam int STAT_FAST_LAST = 9;
  localparam int STAT_FRAGMENT_LAST = 15;
  localparam int FAST_WIDTH = 9;
  localparam int FRAGMENT_WIDTH = 6;

endpackage
