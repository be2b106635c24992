package pcl_pkg;

  // sizing
  localparam int RULES_PER_BUCKET = 6;
  localparam int ENGINES = 8;
  localparam int COLUMNS = ENGINES / 2;
  localparam int NODE_LEVELS = 5;
  localparam int LEAF_SRAMS = 2 * RULES_PER_BUCKET;

  // widths
  localparam int HDR_BITS = 256;
  localparam int KEY_BITS = 128;
  localparam int TAG_BITS = 16;
  localparam int NODE_BITS = 64;
  localparam int HALF_BITS = 128;
  localparam int RULE_BITS = 256;
  localparam int ADDR_BITS = 8;
  localparam int SLOT_BITS = 3;
  localparam int ENGINE_BITS = 3;
  localparam int TARGET_BITS = 5;
  localparam int PRIORITY_BITS = 16;
  localparam int ACTION_BITS = 16;
  localparam int INDEX_BITS = ENGINE_BITS + ADDR_BITS + SLOT_BITS;
  localparam int PROFILES = 8;
  localparam int KEY_BYTES = KEY_BITS / 8;
  localparam int SELECT_BITS = 5;
  localparam int SCAN_CHAINS = 16;
  localparam int ENGINE_SCAN_CHAINS = 8;

  // latency in cycles
  localparam int LATENCY = 24;
  localparam int ENGINE_LATENCY = 15;

  // node word
  localparam logic [1:0] FORMAT_EMPTY = 2'd0;
  localparam logic [1:0] FORMAT_LEAF = 2'd1;
  localparam logic [1:0] FORMAT_CUT = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;
  localparam int NODE_FORMAT_LSB = 0;
  localparam int NODE_FIELD_LSB = 2;
  localparam int NODE_OFFSET_LSB = 5;
  localparam int NODE_WIDTH_LSB = 10;
  localparam int NODE_BASE_LSB = 14;
  localparam int NODE_RESERVED_LSB = 22;
  localparam int MAX_CUT_WIDTH = 8;
  localparam int KEY_FIELDS = 6;

  // rule word
  localparam int RULE_SRC_VALUE_LSB = 0;
  localparam int RULE_DST_VALUE_LSB = 32;
  localparam int RULE_SRC_LENGTH_LSB = 64;
  localparam int RULE_DST_LENGTH_LSB = 72;
  localparam int RULE_SPORT_LOW_LSB = 80;
  localparam int RULE_SPORT_HIGH_LSB = 96;
  localparam int RULE_DPORT_LOW_LSB = 112;
  localparam int RULE_DPORT_HIGH_LSB = 128;
  localparam int RULE_PROTO_VALUE_LSB = 144;
  localparam int RULE_PROTO_MASK_LSB = 152;
  localparam int RULE_PRIORITY_LSB = 160;
  localparam int RULE_ACTION_LSB = 176;
  localparam int RULE_VALID_BIT = 192;

  // configuration command in hdr_data
  localparam int CMD_ADDR_LSB = 128;
  localparam int CMD_TARGET_LSB = 136;
  localparam int CMD_ENGINE_LSB = 141;
  localparam int CMD_UNIT_LSB = 144;
  localparam logic [1:0] UNIT_ENGINE = 2'd0;
  localparam logic [1:0] UNIT_PROFILE = 2'd1;

  // engine targets
  localparam logic [4:0] TARGET_ROOT = 5'd0;
  localparam logic [4:0] TARGET_LEAF_FIRST = 5'd16;

  // acknowledgement status
  localparam logic [15:0] STATUS_WRITTEN = 16'd1;
  localparam logic [15:0] STATUS_NO_TARGET = 16'd2;
  localparam logic [15:0] STATUS_BAD_WORD = 16'd3;
  localparam logic [15:0] STATUS_UNPAIRED = 16'd4;
  localparam int STATUS_BITS = 3;

endpackage
