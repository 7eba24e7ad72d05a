package skua_pkg;

  // ring flit
  localparam int FLIT_W = 112;
  localparam int STOPS = 32;
  localparam int STOP_W = 5;

  localparam int DEST_LSB = 80;
  localparam int OPCODE_LSB = 76;
  localparam int SRC_STOP_LSB = 71;
  localparam int SRC_CORE_BIT = 70;
  localparam int TXN_LSB = 62;
  localparam int LINE_LSB = 22;
  localparam int PAYLOAD_LSB = 0;

  localparam int OPCODE_W = 4;
  localparam int TXN_W = 8;
  localparam int LINE_W = 40;
  localparam int PAYLOAD_W = 22;

  // line address fields
  localparam int HOME_LSB = 0;
  localparam int BANK_LSB = 5;
  localparam int SET_LSB = 7;
  localparam int TAG_LSB = 15;
  localparam int BANK_W = 2;
  localparam int SET_W = 8;
  localparam int TAG_W = 25;

  // opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'h1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'h2;
  localparam logic [3:0] OP_EVICT = 4'h3;
  localparam logic [3:0] OP_BINV_ACK = 4'h4;
  localparam logic [3:0] OP_RESULT_SHARED = 4'h8;
  localparam logic [3:0] OP_RESULT_UNIQUE = 4'h9;
  localparam logic [3:0] OP_RESULT_EVICT = 4'hA;
  localparam logic [3:0] OP_RETRY = 4'hB;
  localparam logic [3:0] OP_BACK_INV = 4'hC;
  localparam logic [3:0] OP_SNOOP_ACK = 4'hD;

  // result payload
  localparam int GRANT_LSB = 0;
  localparam int SNOOP_COUNT_LSB = 2;
  localparam int RETRY_OPCODE_LSB = 8;
  localparam int SEQUENCE_LSB = 12;
  localparam int SEQUENCE_W = 10;
  localparam logic [1:0] GRANT_SHARED = 2'd1;
  localparam logic [1:0] GRANT_EXCLUSIVE = 2'd2;

  // directory way word
  localparam int WAY_W = 64;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int SHARERS_LSB = 27;
  localparam int STATE_LSB = 25;
  localparam int PARITY_LSB = 59;
  localparam int PARITY_W = 5;
  localparam int WORD_W = WAY_W - PARITY_W;
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;
  localparam logic [1:0] STATE_DOWNGRADED = 2'd3;

  // lookup request on the partition port
  localparam int REQ_W = OPCODE_W + STOP_W + 1 + TXN_W + LINE_W;
  localparam int REQ_LINE_LSB = 0;
  localparam int REQ_TXN_LSB = REQ_LINE_LSB + LINE_W;
  localparam int REQ_SRC_CORE_BIT = REQ_TXN_LSB + TXN_W;
  localparam int REQ_SRC_STOP_LSB = REQ_SRC_CORE_BIT + 1;
  localparam int REQ_OPCODE_LSB = REQ_SRC_STOP_LSB + STOP_W;

  // queue and buffer sizes
  localparam int LOOKUP_QUEUE_DEPTH = 8;
  localparam int RESULT_BUFFER_DEPTH = 3;
  localparam int RESERVED_ROW_ENTRIES = 8;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;

  // agent queue entry
  localparam int QUEUE_ENTRY_W = 128;
  localparam int QUEUE_DEPTH = 64;
  localparam int BYTE_PARITY_W = FLIT_W / 8;

endpackage
