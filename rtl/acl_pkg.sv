// Goldfield-ACL constants
package acl_pkg;

  // sizing
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;
  localparam int RULE_BITS = SLICE_BITS + SLOT_BITS;

  // tables and chunks
  localparam int PREFIX_BITS = 64;
  localparam int KEY_BITS = 80;
  localparam int CHUNK_BITS = 8;
  localparam int PREFIX_CHUNKS = PREFIX_BITS / CHUNK_BITS;
  localparam int KEY_CHUNKS = KEY_BITS / CHUNK_BITS;
  localparam int WORDS = 1 << CHUNK_BITS;
  localparam int CLASS_BITS = 8;
  localparam int PRIORITY_BITS = 12;
  localparam int ATTR_BITS = 12;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // table select
  localparam logic [1:0] TABLE_SRC = 2'd0;
  localparam logic [1:0] TABLE_DST = 2'd1;
  localparam logic [1:0] TABLE_RULE = 2'd2;

  // command codes
  localparam logic [2:0] OP_WRITE_PATTERN = 3'd1;
  localparam logic [2:0] OP_WRITE_ATTR = 3'd2;
  localparam logic [2:0] OP_SET_VALID = 3'd3;
  localparam logic [2:0] OP_CLEAR_VALID = 3'd4;
  localparam logic [2:0] OP_COPY_VALID = 3'd5;
  localparam logic [2:0] OP_COMMIT = 3'd6;

  // result codes
  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_DONE = 2'd1;
  localparam logic [1:0] RESULT_REFUSED = 2'd2;
  localparam logic [1:0] RESULT_ABORTED = 2'd3;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_ATTR = 12'h00C;
  localparam logic [11:0] REG_VALUE0 = 12'h010;
  localparam logic [11:0] REG_VALUE1 = 12'h014;
  localparam logic [11:0] REG_VALUE2 = 12'h018;
  localparam logic [11:0] REG_MASK0 = 12'h020;
  localparam logic [11:0] REG_MASK1 = 12'h024;
  localparam logic [11:0] REG_MASK2 = 12'h028;
  localparam logic [11:0] REG_INFO = 12'h030;

  // pipeline depth, header port to result port
  localparam int LATENCY = 24;

endpackage
