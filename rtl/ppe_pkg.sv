// Sizes, field positions and codes shared by the Planet-PPE units.
package ppe_pkg;

  // SIZING
  localparam int CONTEXTS = 6;                     // hardware contexts, 2 to 6
  localparam int CONTEXT_BITS = 3;
  localparam int SCAN_CHAINS = 16;
  localparam int CORE_CHAINS = 14;                 // chains 0 to 13 on core_clk, the rest on fabric_clk
  localparam int RING_BITS = 528;
  localparam int RING_SIDEBAND = 16;               // ring bits [527:512]

  // HEADER FIELDS
  localparam int HEADER_BITS = 128;
  localparam int TYPE_MSB = 127;
  localparam int TYPE_LSB = 122;
  localparam int SOURCE_MSB = 121;
  localparam int SOURCE_LSB = 117;
  localparam int ADDRESS_MSB = 43;
  localparam int SET_MSB = 15;
  localparam int SET_LSB = 8;
  localparam int TAG_MSB = 43;
  localparam int TAG_LSB = 16;
  localparam logic [5:0] TYPE_CONFIG = 6'h3f;
  localparam logic [5:0] TYPE_REFUSED = 6'h3e;
  localparam logic [5:0] TYPE_RAW_ENTRY = 6'h3d;
  localparam int REFUSED_TYPE_LSB = 56;            // original type in a refused header, bits [61:56]

  // CONFIGURATION PACKETS
  localparam int CONFIG_OP_MSB = 121;
  localparam int CONFIG_OP_LSB = 118;
  localparam logic [3:0] CONFIG_CONTROL = 4'h0;
  localparam logic [3:0] CONFIG_CODE_LOW = 4'h1;
  localparam logic [3:0] CONFIG_CODE_HIGH = 4'h2;
  localparam logic [3:0] CONFIG_DISPATCH = 4'h3;
  localparam logic [3:0] CONFIG_ENTRY_WRITE = 4'h4;
  localparam logic [3:0] CONFIG_ENTRY_READ = 4'h5;
  localparam int CONFIG_CODE_ADDRESS_LSB = 64;     // bits [72:64]
  localparam int CONFIG_TYPE_LSB = 64;             // bits [69:64]
  localparam int CONFIG_SET_LSB = 72;              // bits [79:72]
  localparam int CONFIG_WAY_LSB = 64;              // bits [65:64]
  localparam int CONFIG_VALID_BIT = 16;

  // MICROINSTRUCTION FIELDS
  localparam int CODE_BITS = 128;
  localparam int CODE_DEPTH = 512;
  localparam int PC_BITS = 9;
  localparam int I_END = 127;
  localparam int I_BRANCH_LSB = 125;               // [126:125]
  localparam int I_TARGET_LSB = 116;               // [124:116]
  localparam int I_DIR_LSB = 114;                  // [115:114]
  localparam int I_DIR_WAY_LSB = 112;              // [113:112]
  localparam int I_PUSH = 111;
  localparam int I_WRITE0 = 110;
  localparam int I_DEST0_LSB = 107;                // [109:107]
  localparam int I_WRITE1 = 106;
  localparam int I_DEST1_LSB = 103;                // [105:103]
  localparam int I_SOURCE_A_LSB = 99;              // [102:99]
  localparam int I_SOURCE_B_LSB = 95;              // [98:95]
  localparam int I_SOURCE_C_LSB = 91;              // [94:91]
  localparam int I_ALU1_IMMEDIATE = 90;
  localparam int I_IMMEDIATE_LSB = 74;             // [89:74]
  localparam int I_ALU0_LSB = 51;                  // [73:51]
  localparam int I_ALU1_LSB = 28;                  // [50:28]

  // ALU CONTROL, 23 BITS FROM ITS LSB
  localparam int A_MSB_LSB = 0;                    // [5:0] mask msb
  localparam int A_LSB_LSB = 6;                    // [11:6] mask lsb
  localparam int A_ROTATE_LSB = 12;                // [17:12] rotate right
  localparam int A_CONDITION_LSB = 18;             // [19:18]
  localparam int A_OP_LSB = 20;                    // [22:20]

  typedef enum logic [2:0] {
    OP_EXTRACT = 3'd0,
    OP_INSERT = 3'd1,
    OP_ADD = 3'd2,
    OP_SUB = 3'd3,
    OP_SET_BIT = 3'd4,
    OP_CLEAR_BIT = 3'd5,
    OP_FIND_FIRST = 3'd6,
    OP_COUNT = 3'd7
  } alu_op_t;

  typedef enum logic [1:0] {
    COND_ZERO = 2'd0,
    COND_NONZERO = 2'd1,
    COND_NEGATIVE = 2'd2,
    COND_POSITIVE = 2'd3
  } condition_t;

  typedef enum logic [1:0] {
    BRANCH_NEXT = 2'd0,
    BRANCH_JUMP = 2'd1,
    BRANCH_FLAG = 2'd2,
    BRANCH_FIELD = 2'd3
  } branch_t;

  typedef enum logic [1:0] {
    DIR_NONE = 2'd0,
    DIR_READ = 2'd1,
    DIR_WRITE = 2'd2,
    DIR_WRITE_WAY = 2'd3
  } dir_op_t;

  // OPERAND SOURCES
  localparam logic [3:0] SRC_HEADER_LOW = 4'd8;
  localparam logic [3:0] SRC_HEADER_HIGH = 4'd9;
  localparam logic [3:0] SRC_ENTRY = 4'd10;
  localparam logic [3:0] SRC_STATUS = 4'd11;
  localparam logic [3:0] SRC_IMMEDIATE = 4'd12;
  localparam logic [3:0] SRC_CONTEXT = 4'd13;

  // DIRECTORY
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int ENTRY_BITS = 64;
  localparam int ENTRY_DATA_BITS = 57;
  localparam int PENDING_ENTRIES = 4;
  localparam int PENDING_COUNT_BITS = 3;
  localparam int E_STATE_LSB = 28;                 // [31:28], 0 is invalid
  localparam int E_SHARERS_LSB = 32;               // [55:32]
  localparam int E_CHECK_LSB = 57;                 // [63:57]
  localparam int S_HIT = 0;
  localparam int S_WAY_LSB = 1;                    // [2:1]
  localparam int S_CORRECTED = 3;
  localparam int S_UNCORRECTABLE = 4;
  localparam int S_VALID_LSB = 5;                  // [8:5]

  // QUEUES
  localparam int QUEUE_DEPTH = 128;

endpackage
