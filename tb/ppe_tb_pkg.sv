package ppe_tb_pkg;
  import ppe_pkg::*;

  // OPERAND SOURCES
  localparam int R0 = 0;
  localparam int R1 = 1;
  localparam int R2 = 2;
  localparam int R3 = 3;
  localparam int R4 = 4;
  localparam int R5 = 5;
  localparam int R6 = 6;
  localparam int R7 = 7;
  localparam int HL = 8;                           // header [63:0]
  localparam int HH = 9;                           // header [127:64]
  localparam int EN = 10;                          // directory entry register
  localparam int ST = 11;                          // directory status register
  localparam int IM = 12;
  localparam int CX = 13;
  localparam int ZR = 14;
  localparam int NONE = -1;                        // no register write

  // SCOREBOARD KEYS BESIDES THE 256 SETS
  localparam int KEY_REFUSED = 256;
  localparam int KEY_RAW = 257;

  // HEADER TYPES OF THE TEST PROTOCOL
  localparam int M_READ_SHARED = 1;
  localparam int M_READ_EXCLUSIVE = 2;
  localparam int M_WRITEBACK = 3;
  localparam int M_PROBE = 4;
  localparam int M_SCRUB = 5;
  localparam int M_COUNT = 6;
  localparam int M_FILL = 7;
  localparam int M_READER = 8;
  localparam int M_OPS = 9;
  localparam int M_BRANCHES = 10;
  localparam int M_WRAP = 11;
  localparam int M_CONTEXT = 12;
  localparam int M_REWRITE = 13;
  localparam int M_WHO = 14;
  localparam int M_POPCOUNT = 15;
  localparam int M_STORE = 20;
  localparam int M_ZERO_SUM = 21;
  localparam int M_CHAIN_READER = 22;
  localparam int M_CHAIN_DOUBLE = 23;
  localparam int M_CHAIN_SINGLE = 24;
  localparam int M_RANDOM = 16;                    // 16 to 19
  localparam int M_UNCONFIGURED = 40;              // 40 to 62 never get a dispatch entry

  localparam logic [5:0] T_GRANT_SHARED = 6'h10;
  localparam logic [5:0] T_GRANT_EXCLUSIVE = 6'h11;
  localparam logic [5:0] T_INVALIDATE = 6'h12;
  localparam logic [5:0] T_FORWARD = 6'h13;
  localparam logic [5:0] T_ACK = 6'h14;
  localparam logic [5:0] T_EVICT = 6'h15;
  localparam logic [5:0] T_BAD_STATE = 6'h16;
  localparam logic [5:0] T_UNKNOWN = 6'h17;
  localparam logic [5:0] T_MARK = 6'h18;

  // CODE LAYOUT
  localparam int A_ERROR = 0;
  localparam int A_SHARED_TABLE = 16;
  localparam int A_EXCLUSIVE_TABLE = 32;
  localparam int A_WRITEBACK_TABLE = 48;
  localparam int A_SHARED = 64;
  localparam int A_EXCLUSIVE = 96;
  localparam int A_WRITEBACK = 128;
  localparam int A_PROBE = 160;
  localparam int A_SCRUB = 164;
  localparam int A_COUNT = 168;
  localparam int A_FILL = 176;
  localparam int A_READER = 192;
  localparam int A_OPS = 256;
  localparam int A_BRANCHES = 288;
  localparam int A_BRANCH_TABLE = 320;
  localparam int A_CONTEXT = 340;
  localparam int A_REWRITE = 344;
  localparam int A_WHO = 232;
  localparam int A_POPCOUNT = 200;
  localparam int A_ZERO_SUM = 208;
  localparam int A_CHAIN_TABLE = 224;
  localparam int A_DOUBLE_BODY = 240;
  localparam int A_SINGLE_BODY = 249;
  localparam int A_CHAIN = 480;                    // sixteen reads
  localparam int A_STORE = 248;
  localparam int A_TABLE_MARKERS = 400;            // one marker per message type, 64 addresses
  localparam int A_RANDOM = 384;                   // four regions of 32
  localparam int A_WRAP = 511;

  typedef struct {
    logic [127:0] header;
    int key;
    int epoch;
    int item;                                      // inbound sequence number that produced it
    bit last;                                      // last header of that item
  } expected_t;

  // ALU CONTROL
  function automatic logic [22:0] ctl(int op, int rotate, int lsb, int msb, int condition = 0);
    logic [22:0] c;
    c[22:20] = op[2:0];
    c[19:18] = condition[1:0];
    c[17:12] = rotate[5:0];
    c[11:6] = lsb[5:0];
    c[5:0] = msb[5:0];
    return c;
  endfunction

  function automatic logic [22:0] extract(int rotate, int lsb, int msb, int condition = 0);
    return ctl(OP_EXTRACT, rotate, lsb, msb, condition);
  endfunction

  function automatic logic [22:0] insert(int rotate, int lsb, int msb, int condition = 0);
    return ctl(OP_INSERT, rotate, lsb, msb, condition);
  endfunction

  function automatic logic [22:0] copy();
    return ctl(OP_EXTRACT, 0, 0, 63);
  endfunction

  // Insert with an empty mask returns operand A unchanged.
  function automatic logic [22:0] pass();
    return ctl(OP_INSERT, 0, 1, 0);
  endfunction

  // FLOW AND DIRECTORY BITS
  function automatic logic [127:0] fin();
    logic [127:0] w = '0;
    w[I_END] = 1'b1;
    return w;
  endfunction

  function automatic logic [127:0] branch(int kind, int target);
    logic [127:0] w = '0;
    w[I_BRANCH_LSB +: 2] = kind[1:0];
    w[I_TARGET_LSB +: 9] = target[8:0];
    return w;
  endfunction

  function automatic logic [127:0] jump(int target);
    return branch(BRANCH_JUMP, target);
  endfunction

  function automatic logic [127:0] on_flag(int target);
    return branch(BRANCH_FLAG, target);
  endfunction

  function automatic logic [127:0] on_field(int target);
    return branch(BRANCH_FIELD, target);
  endfunction

  function automatic logic [127:0] dir_read();
    logic [127:0] w = '0;
    w[I_DIR_LSB +: 2] = DIR_READ;
    return w;
  endfunction

  function automatic logic [127:0] dir_write();
    logic [127:0] w = '0;
    w[I_DIR_LSB +: 2] = DIR_WRITE;
    return w;
  endfunction

  function automatic logic [127:0] dir_write_way(int way);
    logic [127:0] w = '0;
    w[I_DIR_LSB +: 2] = DIR_WRITE_WAY;
    w[I_DIR_WAY_LSB +: 2] = way[1:0];
    return w;
  endfunction

  function automatic logic [127:0] push();
    logic [127:0] w = '0;
    w[I_PUSH] = 1'b1;
    return w;
  endfunction

  // One microinstruction: ALU 0 takes sources A and B, ALU 1 takes source C and either source B or the
  // immediate. A destination of NONE writes nothing.
  function automatic logic [127:0] mi(logic [22:0] control0, int a, int b, int dest0,
                                      logic [22:0] control1, int c, int dest1, bit b1_immediate,
                                      int immediate = 0, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    logic [127:0] w = '0;
    w[I_ALU0_LSB +: 23] = control0;
    w[I_ALU1_LSB +: 23] = control1;
    w[I_SOURCE_A_LSB +: 4] = a[3:0];
    w[I_SOURCE_B_LSB +: 4] = b[3:0];
    w[I_SOURCE_C_LSB +: 4] = c[3:0];
    w[I_ALU1_IMMEDIATE] = b1_immediate;
    w[I_IMMEDIATE_LSB +: 16] = immediate[15:0];
    if (dest0 >= 0) begin
      w[I_WRITE0] = 1'b1;
      w[I_DEST0_LSB +: 3] = dest0[2:0];
    end
    if (dest1 >= 0) begin
      w[I_WRITE1] = 1'b1;
      w[I_DEST1_LSB +: 3] = dest1[2:0];
    end
    return w | flow;
  endfunction

  function automatic logic [127:0] nop(logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(copy(), ZR, ZR, NONE, pass(), ZR, NONE, 1'b0, 0, flow);
  endfunction

  // Push {result 1, result 0} = {high word, low word}, both copied from sources.
  function automatic logic [127:0] push_pair(int high, int low, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(copy(), ZR, low, NONE, pass(), high, NONE, 1'b0, 0, flow | push());
  endfunction

  // Push the message's header with its type replaced, low word unchanged.
  function automatic logic [127:0] push_typed(logic [5:0] kind, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(copy(), ZR, HL, NONE, insert(6, 58, 63), HH, NONE, 1'b1, int'(kind), flow | push());
  endfunction

  // Push {status, entry}. Status bits [63:16] are zero, so header bits [127:80] are put there to keep
  // the pushes of different messages apart on the scoreboard.
  function automatic logic [127:0] push_status(logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(pass(), EN, HH, NONE, insert(0, 16, 63), ST, NONE, 1'b0, 0, flow | push());
  endfunction

  // ALU
  function automatic logic [63:0] rotate_right(logic [63:0] value, int amount);
    /* verilator no_inline_task */
    int r = amount & 63;
    if (r == 0)
      return value;
    return (value >> r) | (value << (64 - r));
  endfunction

  function automatic logic [63:0] field_mask(int lsb, int msb);
    /* verilator no_inline_task */
    logic [63:0] m = '0;
    for (int i = lsb; i <= msb; i++)
      m[i] = 1'b1;
    return m;
  endfunction

  function automatic logic [63:0] alu(logic [22:0] control, logic [63:0] a, logic [63:0] b, output bit flag);
    /* verilator no_inline_task */
    logic [63:0] m;
    logic [63:0] f;
    logic [63:0] r;
    m = field_mask(int'(control[11:6]), int'(control[5:0]));
    f = rotate_right(b, int'(control[17:12])) & m;
    case (control[22:20])
      3'd0: r = f;
      3'd1: r = (a & ~m) | f;
      3'd2: r = a + f;
      3'd3: r = a - f;
      3'd4: r = a | (64'd1 << f[5:0]);
      3'd5: r = a & ~(64'd1 << f[5:0]);
      3'd6: begin
        r = 64;
        for (int i = 63; i >= 0; i--)
          if (f[i])
            r = 64'(i);
      end
      default: begin
        r = 0;
        for (int i = 0; i < 64; i++)
          r += 64'(f[i]);
      end
    endcase
    case (control[19:18])
      2'd0: flag = (r == 0);
      2'd1: flag = (r != 0);
      2'd2: flag = r[63];
      default: flag = !r[63];
    endcase
    return r;
  endfunction

  // SEC-DED
  function automatic logic [5:0] check_bits(logic [56:0] data);
    /* verilator no_inline_task */
    logic [5:0] c = '0;
    int j = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[j])
          c ^= position[5:0];
        j++;
      end
    end
    return c;
  endfunction

  function automatic logic [63:0] ecc_encode(logic [56:0] data);
    /* verilator no_inline_task */
    logic [5:0] c = check_bits(data);
    return {^data ^ ^c, c, data};
  endfunction

  // Data bit index at a Hamming position, or -1 for a check position.
  function automatic int data_index(int position);
    /* verilator no_inline_task */
    int j = 0;
    if ((position & (position - 1)) == 0)
      return -1;
    for (int p = 1; p < position; p++)
      if ((p & (p - 1)) != 0)
        j++;
    return j;
  endfunction

  // Position of data bit j.
  function automatic int data_position(int index);
    /* verilator no_inline_task */
    int j = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (j == index)
          return p;
        j++;
      end
    end
    return -1;
  endfunction

  // The entry keeps its stored check bits, and only the data bits are corrected.
  function automatic logic [63:0] ecc_decode(logic [63:0] stored, output bit single_error, output bit double_error);
    /* verilator no_inline_task */
    logic [56:0] data = stored[56:0];
    logic [5:0] syndrome = stored[62:57] ^ check_bits(stored[56:0]);
    bit q = ^stored;
    int j;
    single_error = 1'b0;
    double_error = 1'b0;
    if (q) begin
      single_error = 1'b1;
      j = data_index(int'(syndrome));
      if (syndrome != 0 && j >= 0)
        data[j] = ~data[j];
    end else if (syndrome != 0) begin
      double_error = 1'b1;
    end
    return {stored[63:57], data};
  endfunction

  // HEADERS
  function automatic logic [127:0] message(int kind, int source, int set, int tag, int transaction,
                                           logic [63:0] extra = '0);
    /* verilator no_inline_task */
    logic [127:0] h;
    h = {extra, extra};
    h[127:122] = kind[5:0];
    h[121:117] = source[4:0];
    h[116:112] = 5'd0;
    h[111:96] = transaction[15:0];
    h[43:8] = {tag[27:0], set[7:0]};
    return h;
  endfunction

  function automatic logic [127:0] config_packet(logic [3:0] operation);
    logic [127:0] h = '0;
    h[TYPE_MSB:TYPE_LSB] = TYPE_CONFIG;
    h[CONFIG_OP_MSB:CONFIG_OP_LSB] = operation;
    return h;
  endfunction

  // TYPICAL HANDLERS
  // Home handlers for read-shared, read-exclusive and writeback. Every path from dispatch to the end bit is
  // eight instructions long. Registers: r0 requester, r1 reply high word, r5 requester + 32 (its sharer bit).
  function automatic void home_handler(ref logic [127:0] p [int], input int b, input int t, input int kind);
    /* verilator no_inline_task */
    logic [5:0] reply = (kind == 0) ? T_GRANT_SHARED : (kind == 1) ? T_GRANT_EXCLUSIVE : T_ACK;
    int state_bit = (kind == 0) ? 28 : 29;

    // head: read, requester, reply, hit test
    p[b + 0] = mi(extract(53, 0, 4), ZR, HH, R0, insert(6, 58, 63), HH, R1, 1'b1, int'(reply), dir_read());
    p[b + 1] = mi(extract(0, 0, 0, COND_NONZERO), ZR, ST, NONE, ctl(OP_ADD, 0, 0, 15), R0, R5, 1'b1, 32,
                  on_flag(b + 12));

    // hit: sixteen-way on the state, r6 keeps the tag alone
    p[b + 12] = mi(extract(28, 0, 3), ZR, EN, NONE, extract(0, 0, 27), ZR, R6, 1'b0, 0, on_field(t));
    for (int s = 0; s < 16; s++)
      p[t + s] = push_typed(T_BAD_STATE, fin());

    if (kind < 2) begin
      // miss: allocate the status way, notify the victim's sharers when it was valid
      p[b + 2] = mi(extract(16, 0, 27), ZR, HL, R4, ctl(OP_SET_BIT, 0, 0, 5), ZR, R6, 1'b1, state_bit);
      p[b + 3] = mi(extract(28, 0, 3, COND_ZERO), ZR, EN, NONE, insert(48, 16, 43), HL, R7, 1'b0, 0,
                    on_flag(b + 8));
      p[b + 4] = mi(copy(), ZR, R5, NONE, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b0);
      p[b + 5] = mi(copy(), ZR, R6, NONE, ctl(OP_ADD, 0, 0, 63), R4, R6, 1'b0, 0, dir_write());
      p[b + 6] = mi(copy(), ZR, HL, NONE, pass(), R1, NONE, 1'b0, 0, push());
      p[b + 7] = mi(copy(), ZR, R7, NONE, insert(6, 58, 63), HH, NONE, 1'b1, int'(T_EVICT), push() | fin());
      p[b + 8] = p[b + 4];
      p[b + 9] = p[b + 5];
      p[b + 10] = mi(ctl(OP_COUNT, 32, 0, 23), ZR, R6, R2, pass(), ZR, NONE, 1'b0);
      p[b + 11] = mi(copy(), ZR, HL, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());

      // modified: forward to the owner, then grant
      p[t + 2] = mi(ctl(OP_FIND_FIRST, 32, 0, 23), ZR, EN, R2, insert(6, 58, 63), HH, R3, 1'b1,
                    int'(T_FORWARD), jump(b + 20));
      if (kind == 0) begin
        p[b + 20] = mi(copy(), ZR, R5, NONE, ctl(OP_SET_BIT, 0, 0, 5), EN, R6, 1'b0);
        p[b + 21] = mi(copy(), ZR, ZR, NONE, insert(36, 28, 31), R6, R6, 1'b1, 1, dir_write());
      end else begin
        p[b + 20] = mi(copy(), ZR, R5, NONE, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b0);
        p[b + 21] = mi(copy(), ZR, ZR, NONE, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b1, 29, dir_write());
      end
      p[b + 22] = mi(pass(), HL, R2, NONE, insert(16, 48, 52), R3, R3, 1'b0, 0, push());
      p[b + 23] = mi(pass(), HL, ZR, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());
    end

    if (kind == 0) begin
      // shared: add the requester, reply with the sharer count
      p[t + 1] = mi(copy(), ZR, R5, NONE, ctl(OP_SET_BIT, 0, 0, 5), EN, R6, 1'b0, 0, dir_write() | jump(b + 16));
      p[b + 16] = mi(ctl(OP_COUNT, 32, 0, 23), ZR, R6, R2, pass(), ZR, NONE, 1'b0);
      p[b + 17] = mi(copy(), ZR, R2, NONE, insert(0, 0, 7), R1, R1, 1'b0);
      p[b + 18] = mi(extract(8, 0, 7), ZR, HL, R3, pass(), ZR, NONE, 1'b0);
      p[b + 19] = mi(copy(), ZR, HL, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());
    end else if (kind == 1) begin
      // shared: invalidate the other sharers, the requester becomes owner
      p[t + 1] = mi(ctl(OP_CLEAR_BIT, 0, 0, 5), EN, R5, R2, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b0, 0,
                    jump(b + 16));
      p[b + 16] = mi(copy(), ZR, ZR, NONE, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b1, 29, dir_write());
      p[b + 17] = mi(ctl(OP_COUNT, 32, 0, 23), ZR, R2, R4, insert(32, 0, 23), HH, R3, 1'b0);
      p[b + 18] = mi(pass(), HL, ZR, NONE, insert(6, 58, 63), R3, R3, 1'b1, int'(T_INVALIDATE), push());
      p[b + 19] = mi(pass(), HL, R4, NONE, insert(0, 0, 7), R1, NONE, 1'b0, 0, push() | fin());
    end else begin
      // writeback miss: acknowledge with the count of valid ways
      p[b + 2] = mi(ctl(OP_COUNT, 5, 0, 3), ZR, ST, R2, pass(), ZR, NONE, 1'b0);
      p[b + 3] = mi(copy(), ZR, R2, NONE, insert(0, 0, 7), R1, R1, 1'b0);
      p[b + 4] = mi(extract(8, 0, 7), ZR, HL, R3, pass(), ZR, NONE, 1'b0);
      p[b + 5] = mi(ctl(OP_ADD, 0, 0, 63), R3, R2, R4, pass(), ZR, NONE, 1'b0);
      p[b + 6] = mi(ctl(OP_SUB, 0, 0, 63), R4, R3, R7, pass(), ZR, NONE, 1'b0);
      p[b + 7] = mi(copy(), ZR, HL, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());

      // shared: drop the requester, invalidate the entry when it was the last sharer
      p[t + 1] = mi(ctl(OP_CLEAR_BIT, 0, 0, 5), EN, R5, R2, ctl(OP_CLEAR_BIT, 0, 0, 5), EN, R6, 1'b0, 0,
                    jump(b + 16));
      p[b + 16] = mi(extract(32, 0, 23, COND_ZERO), ZR, R2, NONE, pass(), ZR, NONE, 1'b0, 0, on_flag(b + 20));
      p[b + 17] = mi(copy(), ZR, R6, NONE, copy(), ZR, NONE, 1'b0, 0, dir_write());
      p[b + 18] = mi(ctl(OP_COUNT, 32, 0, 23), ZR, R6, R4, pass(), ZR, NONE, 1'b0);
      p[b + 19] = mi(pass(), HL, R4, NONE, insert(0, 0, 7), R1, NONE, 1'b0, 0, push() | fin());
      p[b + 20] = mi(copy(), ZR, ZR, NONE, insert(0, 28, 31), R6, R6, 1'b1, 0, dir_write());
      p[b + 21] = mi(ctl(OP_COUNT, 32, 0, 23), ZR, R6, R4, pass(), ZR, NONE, 1'b0);
      p[b + 22] = mi(pass(), HL, R4, NONE, insert(0, 0, 7), R1, NONE, 1'b0, 0, push() | fin());

      // modified: the owner gives the line back
      p[t + 2] = mi(ctl(OP_FIND_FIRST, 32, 0, 23), ZR, EN, R2, extract(0, 0, 27), ZR, R6, 1'b0, 0,
                    dir_write() | jump(b + 24));
      p[b + 24] = mi(ctl(OP_SUB, 0, 0, 63), R2, R0, R3, pass(), ZR, NONE, 1'b0);
      p[b + 25] = mi(copy(), ZR, R3, NONE, insert(0, 0, 7), R1, R1, 1'b0);
      p[b + 26] = mi(extract(8, 0, 7), ZR, HL, R4, pass(), ZR, NONE, 1'b0);
      p[b + 27] = mi(copy(), ZR, HL, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());
    end
  endfunction

  function automatic void typical_program(ref logic [127:0] p [int]);
    /* verilator no_inline_task */
    // error handler for types without a dispatch entry: the original type goes to bits [61:56]
    p[A_ERROR + 0] = mi(extract(58, 0, 5), ZR, HH, R0, insert(6, 58, 63), HH, R1, 1'b1, int'(T_UNKNOWN));
    p[A_ERROR + 1] = mi(insert(8, 56, 61), HL, R0, NONE, pass(), R1, NONE, 1'b0, 0, push() | fin());

    home_handler(p, A_SHARED, A_SHARED_TABLE, 0);
    home_handler(p, A_EXCLUSIVE, A_EXCLUSIVE_TABLE, 1);
    home_handler(p, A_WRITEBACK, A_WRITEBACK_TABLE, 2);

    // probe: status and entry of a read
    p[A_PROBE + 0] = nop(dir_read());
    p[A_PROBE + 1] = push_status(fin());

    // scrub: write the corrected entry back and read again
    p[A_SCRUB + 0] = nop(dir_read());
    p[A_SCRUB + 1] = mi(copy(), ZR, EN, NONE, copy(), ZR, NONE, 1'b0, 0, dir_write());
    p[A_SCRUB + 2] = nop(dir_read());
    p[A_SCRUB + 3] = push_status(fin());

    // count: read-modify-write of the status way, counting in the sharer field
    p[A_COUNT + 0] = mi(extract(16, 0, 27), ZR, HL, R4, pass(), ZR, NONE, 1'b0, 0, dir_read());
    p[A_COUNT + 1] = mi(copy(), ZR, R4, NONE, insert(0, 0, 27), EN, R6, 1'b0);
    p[A_COUNT + 2] = mi(copy(), ZR, ZR, NONE, ctl(OP_SET_BIT, 0, 0, 5), R6, R6, 1'b1, 28);
    p[A_COUNT + 3] = mi(pass(), HL, ZR, NONE, ctl(OP_ADD, 32, 32, 55), R6, R6, 1'b1, 1,
                        dir_write() | push() | fin());

    // fill: five writes, two of them to way 0, then a read of the result
    p[A_FILL + 0] = mi(extract(16, 0, 27), ZR, HL, R4, pass(), ZR, NONE, 1'b0, 0, dir_read());
    p[A_FILL + 1] = mi(copy(), ZR, ZR, NONE, insert(36, 28, 31), R4, R6, 1'b1, 1, dir_write_way(0));
    p[A_FILL + 2] = mi(copy(), ZR, ZR, NONE, ctl(OP_ADD, 0, 0, 15), R6, R6, 1'b1, 1, dir_write_way(1));
    p[A_FILL + 3] = mi(copy(), ZR, ZR, NONE, ctl(OP_ADD, 0, 0, 15), R6, R6, 1'b1, 1, dir_write_way(2));
    p[A_FILL + 4] = mi(copy(), ZR, ZR, NONE, ctl(OP_ADD, 0, 0, 15), R6, R6, 1'b1, 1, dir_write_way(0));
    p[A_FILL + 5] = mi(copy(), ZR, ZR, NONE, ctl(OP_ADD, 0, 0, 15), R6, R6, 1'b1, 1, dir_write_way(3));
    p[A_FILL + 6] = nop(dir_read());
    p[A_FILL + 7] = push_status(fin());

    // who: the context number, then six instructions to keep the context busy
    p[A_WHO + 0] = mi(copy(), ZR, CX, NONE, insert(6, 58, 63), HH, NONE, 1'b1, int'(T_MARK), push());
    for (int i = 1; i < 8; i++)
      p[A_WHO + i] = nop((i == 7) ? fin() : '0);

    // reader: a directory read in every instruction
    for (int i = 0; i < 7; i++)
      p[A_READER + i] = nop(dir_read());
    p[A_READER + 7] = push_status(fin());
  endfunction

  // TEST HANDLERS
  function automatic logic [22:0] random_control(int op = -1);
    /* verilator no_inline_task */
    int lsb = $urandom_range(0, 63);
    int msb = $urandom_range(0, 63);
    case ($urandom_range(0, 3))
      0: begin
        lsb = 0;
        msb = 63;
      end
      1: msb = (lsb + $urandom_range(0, 7)) % 64;
      default: ;
    endcase
    if (op < 0)
      op = $urandom_range(0, 7);
    return ctl(op, $urandom_range(0, 63), lsb, msb, $urandom_range(0, 3));
  endfunction

  // Any source but the context number, sources 14 and 15 both being zero.
  function automatic int random_source();
    int s = $urandom_range(0, 12);
    return ($urandom_range(0, 9) == 0) ? $urandom_range(14, 15) : s;
  endfunction

  // r0 and r1 keep the header halves.
  function automatic int random_dest();
    return ($urandom_range(0, 3) == 0) ? NONE : $urandom_range(2, 7);
  endfunction

  // Random push in which one word keeps at least 32 bits of the message header, so that headers of
  // different messages differ.
  function automatic logic [22:0] identity_insert();
    int lsb = $urandom_range(0, 63);
    int msb = lsb + $urandom_range(0, 31);
    return insert($urandom_range(0, 63), lsb, (msb > 63) ? 63 : msb, $urandom_range(0, 3));
  endfunction

  function automatic logic [127:0] random_push(int op0 = -1, int op1 = -1, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    if (op0 >= 0 || (op1 < 0 && $urandom_range(0, 1) == 1))
      return mi(random_control(op0), random_source(), random_source(), random_dest(),
                identity_insert(), HH, random_dest(), 1'($urandom_range(0, 1)), $urandom_range(0, 65535),
                flow | push());
    return mi(identity_insert(), HL, random_source(), random_dest(),
              random_control(op1), random_source(), random_dest(), 1'($urandom_range(0, 1)),
              $urandom_range(0, 65535), flow | push());
  endfunction

  // Random datapath with every register already written.
  function automatic logic [127:0] random_datapath(int op0 = -1, int op1 = -1, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(random_control(op0), random_source(), random_source(), random_dest(),
              random_control(op1), random_source(), random_dest(), 1'($urandom_range(0, 1)),
              $urandom_range(0, 65535), flow);
  endfunction

  // Read, and write all eight registers from the header and immediates.
  function automatic void random_prologue(ref logic [127:0] p [int], input int b);
    /* verilator no_inline_task */
    p[b + 0] = mi(copy(), ZR, HL, R0, pass(), HH, R1, 1'b0, 0, dir_read());
    p[b + 1] = mi(random_control(), HL, IM, R2, random_control(), HH, R3, 1'b1, $urandom_range(0, 65535));
    p[b + 2] = mi(random_control(), R0, HH, R4, random_control(), R1, R5, 1'($urandom_range(0, 1)),
                  $urandom_range(0, 65535));
    p[b + 3] = mi(random_control(), R2, R3, R6, random_control(), R4, R7, 1'($urandom_range(0, 1)),
                  $urandom_range(0, 65535));
  endfunction

  function automatic logic [127:0] marker(int value, logic [127:0] flow = '0);
    /* verilator no_inline_task */
    return mi(extract(0, 0, 15), ZR, IM, NONE, insert(6, 58, 63), HH, NONE, 1'b0, value, flow | push());
  endfunction

  function automatic void test_program(ref logic [127:0] p [int]);
    /* verilator no_inline_task */
    int b;

    // every ALU op on both ALUs, each result pushed
    random_prologue(p, A_OPS);
    for (int k = 0; k < 16; k++)
      p[A_OPS + 4 + k] = (k < 8) ? random_push(k, -1) : random_push(-1, k - 8);
    p[A_OPS + 20] = mi(random_control(), R1, R2, R3, random_control(), R4, R3, 1'b0);
    p[A_OPS + 21] = push_pair(R3, R0, fin());

    // flag branch under each condition, taken or not, then a jump and a sixteen-way branch
    random_prologue(p, A_BRANCHES);
    b = A_BRANCHES + 4;
    for (int condition = 0; condition < 4; condition++) begin
      logic [22:0] test = random_control();
      test[19:18] = condition[1:0];
      p[b + 0] = mi(test, random_source(), random_source(), NONE, pass(), ZR, NONE, 1'b0, $urandom_range(0, 65535),
                    on_flag(b + 2));
      p[b + 1] = mi(extract(0, 0, 15), ZR, IM, NONE, insert(6, 58, 63), HH, NONE, 1'b0, 16 * condition,
                    push() | jump(b + 3));
      p[b + 2] = marker(16 * condition + 1);
      b += 3;
    end
    p[b + 0] = mi(extract($urandom_range(0, 63), 0, 3), ZR, HL, NONE, pass(), ZR, NONE, 1'b0, 0,
                  on_field(A_BRANCH_TABLE));
    for (int s = 0; s < 16; s++)
      p[A_BRANCH_TABLE + s] = marker(256 + s, fin() | jump(A_BRANCHES));

    // PC + 1 from 511 wraps to the error handler at 0
    p[A_WRAP] = marker(512);

    // the context number is below CONTEXTS
    p[A_CONTEXT + 0] = mi(ctl(OP_SUB, 0, 0, 15, COND_NEGATIVE), CX, IM, NONE, pass(), ZR, NONE, 1'b0, CONTEXTS,
                          on_flag(A_CONTEXT + 2));
    p[A_CONTEXT + 1] = push_typed(T_BAD_STATE, fin());
    p[A_CONTEXT + 2] = push_typed(T_MARK, fin());

    // random handlers with forward branches and a sixteen-way landing block
    for (int h = 0; h < 3; h++) begin
      b = A_RANDOM + 32 * h;
      random_prologue(p, b);
      for (int i = 4; i < 16; i++) begin
        logic [127:0] flow = '0;
        int choice = $urandom_range(0, 99);
        bit pushes = (i == 15) || ($urandom_range(0, 1) == 1);
        case ($urandom_range(0, 9))
          0: flow |= dir_read();
          1: flow |= dir_write();
          2: flow |= dir_write_way($urandom_range(0, 3));
          default: ;
        endcase
        if (i == 15)
          flow |= fin();
        else if (choice < 12)
          flow |= jump($urandom_range(i + 1, 15) + b);
        else if (choice < 35)
          flow |= on_flag($urandom_range(i + 1, 15) + b);
        else if (choice < 48)
          flow |= on_field(b + 16);
        p[b + i] = pushes ? random_push(-1, -1, flow) : random_datapath(-1, -1, flow);
      end
      for (int s = 16; s < 32; s++)
        p[b + s] = random_push(-1, -1, fin() | branch($urandom_range(0, 3), $urandom_range(0, 511)));
    end
  endfunction

  // DIRECTED HANDLERS
  // Count on ALU 1 of both header halves and of a rotated, masked low half.
  function automatic void popcount_program(ref logic [127:0] p [int]);
    /* verilator no_inline_task */
    p[A_POPCOUNT + 0] = mi(copy(), ZR, HL, NONE, ctl(OP_COUNT, 0, 0, 63), ZR, NONE, 1'b0, 0, push());
    p[A_POPCOUNT + 1] = mi(copy(), ZR, HH, NONE, ctl(OP_COUNT, 0, 0, 63), ZR, NONE, 1'b0, 0, push());
    p[A_POPCOUNT + 2] = mi(copy(), ZR, HL, NONE, ctl(OP_COUNT, 13, 5, 60), ZR, NONE, 1'b0, 0, push() | fin());
  endfunction

  // Add and subtract on ALU 0 of the low half and header bits [121:64], each flag branch taken or not.
  function automatic void zero_sum_program(ref logic [127:0] p [int]);
    /* verilator no_inline_task */
    int b = A_ZERO_SUM;
    for (int k = 0; k < 4; k++) begin
      logic [22:0] test = ctl((k < 2) ? OP_ADD : OP_SUB, 0, 0, 57, (k % 2 == 0) ? COND_ZERO : COND_NONZERO);
      p[b + 0] = mi(test, HL, HH, NONE, pass(), ZR, NONE, 1'b0, 0, on_flag(b + 2));
      p[b + 1] = marker(16 * k, jump(b + 3));
      p[b + 2] = marker(16 * k + 1);
      b += 3;
    end
    p[b] = push_pair(HH, HL, fin());
  endfunction

  // A chain of sixteen reads, entered at any point, that ends in a sixteen-way branch on header bits [59:56]:
  // 0 push the status, 1 write way 1 twice in consecutive instructions, 2 write way 2 once. Every other
  // instruction reads, so that no drain slot falls between the writes and the reads after them. The two
  // entries of the double write share tag and state, and the second carries the first's sharers shifted
  // down by eight.
  function automatic void chain_program(ref logic [127:0] p [int]);
    /* verilator no_inline_task */
    for (int i = 0; i < 15; i++)
      p[A_CHAIN + i] = nop(dir_read());
    p[A_CHAIN + 15] = mi(extract(56, 0, 3), ZR, HL, NONE, pass(), ZR, NONE, 1'b0, 0, dir_read() | on_field(A_CHAIN_TABLE));
    p[A_CHAIN_TABLE + 0] = push_status(fin());

    // double write: r4 tag, r5 first sharers, r6 first entry, r7 second entry
    p[A_CHAIN_TABLE + 1] = mi(extract(16, 0, 27), ZR, HL, R4, extract(0, 32, 55), ZR, R5, 1'b0, 0,
                              dir_read() | jump(A_DOUBLE_BODY));
    p[A_DOUBLE_BODY + 0] = mi(insert(0, 32, 55), R4, R5, R6, extract(8, 32, 55), ZR, R7, 1'b0, 0, dir_read());
    p[A_DOUBLE_BODY + 1] = mi(insert(0, 0, 27), R7, R4, R7, insert(36, 28, 31), R6, R6, 1'b1, 1, dir_read());
    p[A_DOUBLE_BODY + 2] = mi(insert(36, 28, 31), R7, IM, R7, pass(), R6, NONE, 1'b0, 1, dir_write_way(1));
    p[A_DOUBLE_BODY + 3] = mi(copy(), ZR, ZR, NONE, pass(), R7, NONE, 1'b0, 0, dir_write_way(1));
    for (int i = 4; i < 7; i++)
      p[A_DOUBLE_BODY + i] = nop(dir_read());
    p[A_DOUBLE_BODY + 7] = push_status(fin());

    // single write of the low header bits
    p[A_CHAIN_TABLE + 2] = mi(copy(), ZR, HL, NONE, extract(0, 0, 56), ZR, NONE, 1'b0, 0,
                              dir_write_way(2) | jump(A_SINGLE_BODY));
    for (int i = 0; i < 4; i++)
      p[A_SINGLE_BODY + i] = nop(dir_read());
    p[A_SINGLE_BODY + 4] = push_status(fin());
  endfunction

  // A single directory write to way 2 with no read before it.
  function automatic logic [127:0] store_instruction();
    return mi(copy(), ZR, HL, NONE, extract(0, 0, 56), ZR, NONE, 1'b0, 0, dir_write_way(2) | push() | fin());
  endfunction

  // ENGINE MODEL
  class engine_model;
    logic [127:0] code [CODE_DEPTH];
    bit code_known [CODE_DEPTH];
    int code_item [CODE_DEPTH];                    // inbound item that last wrote it
    logic [63:0] staged;
    bit staged_known;
    int staged_item;
    bit table_valid [64];
    logic [8:0] table_start [64];
    bit enable;
    logic [63:0] directory [SETS][WAYS];
    int epoch;
    int items;
    expected_t produced [$];
    int context_hints [$];                         // known contexts of the next handlers
    string fault;                                  // the model cannot predict this item
    int instructions;

    function new();
      for (int a = 0; a < CODE_DEPTH; a++) begin
        code[a] = '0;
        code_known[a] = 1'b0;
        code_item[a] = 0;
      end
      staged = '0;
      staged_known = 1'b0;
      staged_item = 0;
      epoch = 0;
      items = 0;
      instructions = 0;
      fault = "";
      reset_core();
    endfunction

    // Code written by an item that may not have acted before a reset becomes unknown.
    function void reset_core(int settled_item = 1 << 30);
      enable = 1'b0;
      for (int t = 0; t < 64; t++) begin
        table_valid[t] = 1'b0;
        table_start[t] = '0;
      end
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          directory[s][w] = '0;
      for (int a = 0; a < CODE_DEPTH; a++)
        if (code_item[a] > settled_item)
          code_known[a] = 1'b0;
      if (staged_item > settled_item)
        staged_known = 1'b0;
      epoch += 2;
    endfunction

    function void emit(logic [127:0] header, int key);
      expected_t e;
      e.header = header;
      e.key = key;
      e.epoch = epoch;
      e.item = items;
      e.last = 1'b0;
      produced.push_back(e);
    endfunction

    // Directory lookup of one set for a tag, as a read instruction sees it.
    function void lookup(int set, logic [27:0] tag, output logic [63:0] entry, output logic [63:0] status);
      logic [63:0] corrected [WAYS];
      bit single_error;
      bit double_error;
      bit any_single = 1'b0;
      bit any_double = 1'b0;
      logic [3:0] valid = '0;
      logic [3:0] hit = '0;
      int way = -1;
      for (int w = 0; w < WAYS; w++) begin
        corrected[w] = ecc_decode(directory[set][w], single_error, double_error);
        any_single |= single_error;
        any_double |= double_error;
        valid[w] = (corrected[w][31:28] != 0);
        hit[w] = valid[w] && (corrected[w][27:0] == tag);
      end
      for (int w = WAYS - 1; w >= 0; w--)
        if (hit[w])
          way = w;
      if (way < 0)
        for (int w = WAYS - 1; w >= 0; w--)
          if (!valid[w])
            way = w;
      if (way < 0)
        way = int'(tag[1:0]);
      status = '0;
      status[S_HIT] = |hit;
      status[S_WAY_LSB +: 2] = way[1:0];
      status[S_CORRECTED] = any_single;
      status[S_UNCORRECTABLE] = any_double;
      status[S_VALID_LSB +: 4] = valid;
      entry = corrected[way];
    endfunction

    function logic [63:0] operand(int source, logic [127:0] header, logic [63:0] r [8], bit known [8],
                                  logic [63:0] entry, logic [63:0] status, bit directory_known,
                                  logic [15:0] immediate, int context_number);
      if (source < 8) begin
        if (!known[source] && fault == "")
          fault = $sformatf("handler reads r%0d before writing it", source);
        return r[source];
      end
      case (source)
        HL: return header[63:0];
        HH: return header[127:64];
        EN, ST: begin
          if (!directory_known && fault == "")
            fault = "handler reads a directory register before a directory read";
          return (source == EN) ? entry : status;
        end
        IM: return 64'(immediate);
        CX: return 64'(context_number);
        default: return '0;
      endcase
    endfunction

    // Runs one handler to its end bit and appends its headers to produced.
    function void run_handler(logic [127:0] header, int context_number, output bit used_context);
      logic [63:0] r [8];
      bit known [8];
      logic [63:0] entry = '0;
      logic [63:0] status = '0;
      bit directory_known = 1'b0;
      int set = int'(header[SET_MSB:SET_LSB]);
      logic [27:0] tag = header[TAG_MSB:TAG_LSB];
      int kind = int'(header[TYPE_MSB:TYPE_LSB]);
      int pc = table_valid[kind] ? int'(table_start[kind]) : 0;
      int steps = 0;
      used_context = 1'b0;
      for (int i = 0; i < 8; i++) begin
        r[i] = '0;
        known[i] = 1'b0;
      end
      forever begin
        logic [127:0] w;
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] c;
        logic [63:0] b1;
        logic [63:0] result0;
        logic [63:0] result1;
        bit flag0;
        bit flag1;
        logic [15:0] immediate;
        int next;
        if (!code_known[pc]) begin
          if (fault == "")
            fault = $sformatf("handler runs unknown code at %0d", pc);
          return;
        end
        if (steps++ > 1000) begin
          if (fault == "")
            fault = "handler does not end";
          return;
        end
        instructions++;
        w = code[pc];
        immediate = w[I_IMMEDIATE_LSB +: 16];
        if (int'(w[I_SOURCE_A_LSB +: 4]) == CX || int'(w[I_SOURCE_B_LSB +: 4]) == CX
            || int'(w[I_SOURCE_C_LSB +: 4]) == CX)
          used_context = 1'b1;
        a = operand(int'(w[I_SOURCE_A_LSB +: 4]), header, r, known, entry, status, directory_known,
                    immediate, context_number);
        b = operand(int'(w[I_SOURCE_B_LSB +: 4]), header, r, known, entry, status, directory_known,
                    immediate, context_number);
        c = operand(int'(w[I_SOURCE_C_LSB +: 4]), header, r, known, entry, status, directory_known,
                    immediate, context_number);
        b1 = w[I_ALU1_IMMEDIATE] ? 64'(immediate) : b;
        result0 = alu(w[I_ALU0_LSB +: 23], a, b, flag0);
        result1 = alu(w[I_ALU1_LSB +: 23], c, b1, flag1);

        // directory
        case (w[I_DIR_LSB +: 2])
          DIR_WRITE: begin
            if (!directory_known && fault == "")
              fault = "directory write by status way before a directory read";
            directory[set][status[S_WAY_LSB +: 2]] = ecc_encode(result1[56:0]);
          end
          DIR_WRITE_WAY:
            directory[set][w[I_DIR_WAY_LSB +: 2]] = ecc_encode(result1[56:0]);
          default: ;
        endcase

        if (w[I_PUSH])
          emit({result1, result0}, set);
        if (w[I_WRITE0]) begin
          r[w[I_DEST0_LSB +: 3]] = result0;
          known[w[I_DEST0_LSB +: 3]] = 1'b1;
        end
        if (w[I_WRITE1]) begin
          r[w[I_DEST1_LSB +: 3]] = result1;
          known[w[I_DEST1_LSB +: 3]] = 1'b1;
        end
        if (w[I_DIR_LSB +: 2] == DIR_READ) begin
          lookup(set, tag, entry, status);
          directory_known = 1'b1;
        end

        if (w[I_END])
          return;
        case (w[I_BRANCH_LSB +: 2])
          BRANCH_NEXT: next = pc + 1;
          BRANCH_JUMP: next = int'(w[I_TARGET_LSB +: 9]);
          BRANCH_FLAG: next = flag0 ? int'(w[I_TARGET_LSB +: 9]) : pc + 1;
          default: next = int'({w[I_TARGET_LSB + 4 +: 5], result0[3:0]});
        endcase
        pc = next & 511;
      end
    endfunction

    // One inbound header in arrival order. The headers it causes are left in produced.
    function void accept(logic [127:0] header);
      logic [3:0] operation;
      logic [127:0] answer;
      int set;
      int way;
      items++;
      produced.delete();
      if (header[TYPE_MSB:TYPE_LSB] == TYPE_CONFIG) begin
        operation = header[CONFIG_OP_MSB:CONFIG_OP_LSB];
        set = int'(header[CONFIG_SET_LSB +: 8]);
        way = int'(header[CONFIG_WAY_LSB +: 2]);
        epoch++;
        case (operation)
          CONFIG_CONTROL:
            enable = header[0];
          CONFIG_CODE_LOW: begin
            staged = header[63:0];
            staged_known = 1'b1;
            staged_item = items;
          end
          CONFIG_CODE_HIGH: begin
            code[header[CONFIG_CODE_ADDRESS_LSB +: 9]] = {header[63:0], staged};
            code_known[header[CONFIG_CODE_ADDRESS_LSB +: 9]] = staged_known;
            code_item[header[CONFIG_CODE_ADDRESS_LSB +: 9]] = items;
          end
          CONFIG_DISPATCH: begin
            table_valid[header[CONFIG_TYPE_LSB +: 6]] = header[CONFIG_VALID_BIT];
            table_start[header[CONFIG_TYPE_LSB +: 6]] = header[8:0];
          end
          CONFIG_ENTRY_WRITE:
            directory[set][way] = header[63:0];
          CONFIG_ENTRY_READ: begin
            answer = '0;
            answer[TYPE_MSB:TYPE_LSB] = TYPE_RAW_ENTRY;
            answer[CONFIG_SET_LSB +: 8] = set[7:0];
            answer[CONFIG_WAY_LSB +: 2] = way[1:0];
            answer[63:0] = directory[set][way];
            emit(answer, KEY_RAW);
          end
          default: ;
        endcase
        epoch++;
      end else if (!enable) begin
        answer = header;
        answer[TYPE_MSB:TYPE_LSB] = TYPE_REFUSED;
        answer[REFUSED_TYPE_LSB +: 6] = header[TYPE_MSB:TYPE_LSB];
        emit(answer, KEY_REFUSED);
      end else begin
        logic [63:0] saved [WAYS];
        logic [63:0] first [WAYS];
        expected_t first_produced [$];
        bit used_context;
        int s = int'(header[SET_MSB:SET_LSB]);
        int known_context = -1;
        for (int w = 0; w < WAYS; w++)
          saved[w] = directory[s][w];
        if (context_hints.size() > 0)
          known_context = context_hints.pop_front();
        run_handler(header, (known_context < 0) ? 0 : known_context, used_context);

        // A handler that reads the context number must not depend on it, unless the context is known.
        if (used_context && known_context < 0) begin
          first_produced = produced;
          for (int w = 0; w < WAYS; w++) begin
            first[w] = directory[s][w];
            directory[s][w] = saved[w];
          end
          produced.delete();
          run_handler(header, CONTEXTS - 1, used_context);
          for (int w = 0; w < WAYS; w++)
            if (first[w] != directory[s][w] && fault == "")
              fault = "handler's directory writes depend on the context number";
          if (first_produced.size() != produced.size() && fault == "")
            fault = "handler's headers depend on the context number";
          foreach (produced[i])
            if (i < first_produced.size() && produced[i].header != first_produced[i].header && fault == "")
              fault = "handler's headers depend on the context number";
        end
      end
      if (produced.size() > 0)
        produced[produced.size() - 1].last = 1'b1;
    endfunction
  endclass

endpackage
