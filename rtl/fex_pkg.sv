// Bowfin-FEX shared constants

package fex_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int HANDLE_WIDTH = 11;
  localparam int ROW_WIDTH = 8;
  localparam int BANK_WIDTH = 3;
  localparam int PROFILES = 8;
  localparam int SLOTS = 256;
  localparam int EXPORT_ENTRIES = 64;

  // update word
  localparam int UPD_WIDTH = 208;
  localparam int UPD_HANDLE_LSB = 0;
  localparam int UPD_LENGTH_LSB = 11;
  localparam int UPD_TIMESTAMP_LSB = 27;
  localparam int UPD_FLAGS_LSB = 59;
  localparam int UPD_NEW_FLOW_BIT = 67;
  localparam int UPD_PROFILE_LSB = 68;
  localparam int UPD_KEY_LSB = 80;

  // record word
  localparam int RECORD_WIDTH = 256;
  localparam int REC_KEY_LSB = 0;
  localparam int REC_BYTES_LSB = 128;
  localparam int REC_PACKETS_LSB = 168;
  localparam int REC_FIRST_LSB = 192;
  localparam int REC_LAST_LSB = 224;
  localparam int BYTES_WIDTH = 40;
  localparam int PACKETS_WIDTH = 24;

  // state word
  localparam int STATE_WIDTH = 32;
  localparam int ST_LINK_LSB = 0;
  localparam int ST_PROFILE_LSB = 11;
  localparam int ST_FLAGS_LSB = 14;
  localparam int ST_STATE_LSB = 22;
  localparam int ST_COUNT_LIMIT_BIT = 24;
  localparam logic [1:0] FLOW_FREE = 2'd0;
  localparam logic [1:0] FLOW_ACTIVE = 2'd1;

  // wheel word
  localparam int WHEEL_VALID_BIT = 11;

  // TCP flags
  localparam int TCP_FIN = 0;
  localparam int TCP_RST = 2;

  // export reasons
  localparam logic [1:0] REASON_IDLE = 2'd0;
  localparam logic [1:0] REASON_FIN_IDLE = 2'd1;
  localparam logic [1:0] REASON_ACTIVE = 2'd2;
  localparam logic [1:0] REASON_COUNT_LIMIT = 2'd3;

  // export beat 1
  localparam int BEAT1_HANDLE_LSB = 0;
  localparam int BEAT1_PROFILE_LSB = 11;
  localparam int BEAT1_FLAGS_LSB = 14;
  localparam int BEAT1_REASON_LSB = 22;
  localparam int BEAT1_COUNT_LIMIT_BIT = 24;
  localparam int BEAT1_TIME_LSB = 32;

  // count limit marks
  localparam int PACKET_LIMIT_BIT = 23;
  localparam int BYTE_LIMIT_BIT = 39;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TICK_SHIFT = 12'h008;
  localparam logic [11:0] REG_REVISIT_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_UPDATES_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_UPDATES_MERGED = 12'h024;
  localparam logic [11:0] REG_UPDATES_STALE = 12'h028;
  localparam logic [11:0] REG_NEW_FLOWS = 12'h02C;
  localparam logic [11:0] REG_NEW_FLOWS_DUPLICATE = 12'h030;
  localparam logic [11:0] REG_FLOWS_RELEASED = 12'h034;
  localparam logic [11:0] REG_RECORDS_EXPORTED = 12'h038;
  localparam logic [11:0] REG_FLOWS_SWEPT = 12'h03C;
  localparam logic [11:0] REG_WALK_CYCLES = 12'h040;
  localparam logic [11:0] REG_SLOTS_STARTED = 12'h044;
  localparam logic [11:0] REG_COUNT_LIMIT_EXPORTS = 12'h048;
  localparam logic [11:0] REG_PROFILE_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4645_5801;
  localparam logic [4:0] TICK_SHIFT_RESET = 5'd10;
  localparam logic [7:0] REVISIT_LIMIT_RESET = 8'd8;

  // register handshake
  localparam int REG_INDEX_WIDTH = 7;

  // bank queue entries
  localparam int LANDING = 3;
  localparam int ENTRY_WIDTH = 197;
  localparam int ENTRY_KIND_LSB = 0;
  localparam int ENTRY_ROW_LSB = 2;
  localparam int ENTRY_TIME_LSB = 10;
  localparam int ENTRY_FLAGS_LSB = 42;
  localparam int ENTRY_EXTRA_LSB = 50;
  localparam int ENTRY_BYTES_LSB = 53;
  localparam int ENTRY_PACKETS_LSB = 93;
  localparam int ENTRY_KEY_LSB = 69;
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_NEW_FLOW = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

endpackage
