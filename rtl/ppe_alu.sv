// Bitfield ALU with its operand and result registers.
module ppe_alu
  import ppe_pkg::*;
(
  input  logic        operand_clk,          // S2 registers, gated by the S2 valid
  input  logic        result_clk,           // S3 registers, gated by the S3 valid
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic [22:0] control,
  output logic        flag,
  output logic [3:0]  field,
  output logic [63:0] result
);

  // OPERAND REGISTERS
  logic [63:0] a;
  logic [63:0] b;
  logic [7:0]  op;                          // one-hot by alu_op_t
  logic [1:0]  condition;
  logic [3:0]  rotate_select [3];          // one-hot, rotate digits of weight 1, 4 and 16
  logic [5:0]  mask_lsb;
  logic [5:0]  mask_msb;

  always_ff @(posedge operand_clk) begin
    a <= operand_a;
    b <= operand_b;
    op <= 8'b1 << control[A_OP_LSB +: 3];
    condition <= control[A_CONDITION_LSB +: 2];
    for (int digit = 0; digit < 3; digit++) begin
      rotate_select[digit] <= 4'b1 << control[A_ROTATE_LSB + 2 * digit +: 2];
    end
    mask_lsb <= control[A_LSB_LSB +: 6];
    mask_msb <= control[A_MSB_LSB +: 6];
  end

  // ROTATE RIGHT
  // Three radix-4 stages with one-hot selects decoded in S2.
  logic [63:0] rotate_stage [4];

  assign rotate_stage[0] = b;

  for (genvar digit = 0; digit < 3; digit++) begin : g_rotate
    localparam int STEP = 1 << (2 * digit);
    logic [63:0] by1;
    logic [63:0] by2;
    logic [63:0] by3;
    assign by1 = {rotate_stage[digit][STEP - 1:0], rotate_stage[digit][63:STEP]};
    assign by2 = {rotate_stage[digit][2 * STEP - 1:0], rotate_stage[digit][63:2 * STEP]};
    assign by3 = {rotate_stage[digit][3 * STEP - 1:0], rotate_stage[digit][63:3 * STEP]};
    assign rotate_stage[digit + 1] = ({64{rotate_select[digit][0]}} & rotate_stage[digit])
                                   | ({64{rotate_select[digit][1]}} & by1)
                                   | ({64{rotate_select[digit][2]}} & by2)
                                   | ({64{rotate_select[digit][3]}} & by3);
  end

  // MASK AND FIELD
  logic [63:0] mask_low;
  logic [63:0] mask_high;
  logic [63:0] mask;
  logic [63:0] f;

  assign mask_low = {64{1'b1}} << mask_lsb;
  assign mask_high = {64{1'b1}} >> (6'd63 - mask_msb);
  assign mask = mask_low & mask_high;
  assign f = rotate_stage[3] & mask;

  // INSERT
  logic [63:0] kept;
  logic [63:0] inserted;

  assign kept = a & ~mask;
  assign inserted = kept | f;

  // ADD AND SUBTRACT
  // One adder serves both. The low extra bit turns the carry-in into a plain operand bit, so synthesis
  // maps a single 65-bit adder.
  logic        subtract;
  logic [63:0] sum;
  logic        unused_carry;

  assign subtract = op[OP_SUB];
  assign {sum, unused_carry} = {a, 1'b1} + {f ^ {64{subtract}}, subtract};

  // SET AND CLEAR BIT
  logic [63:0] bit_select;
  logic [63:0] with_bit;
  logic [63:0] without_bit;

  assign bit_select = 64'd1 << f[5:0];
  assign with_bit = a | bit_select;
  assign without_bit = a & ~bit_select;

  // FIND FIRST TREE
  for (genvar level = 1; level <= 6; level++) begin : g_first
    localparam int GROUPS = 64 >> level;
    logic                 any [GROUPS];
    logic [level - 1:0]   index [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (level == 1) begin : g_leaf
        assign any[g] = f[2 * g] | f[2 * g + 1];
        assign index[g] = ~f[2 * g];
      end else begin : g_node
        assign any[g] = g_first[level - 1].any[2 * g] | g_first[level - 1].any[2 * g + 1];
        assign index[g] = g_first[level - 1].any[2 * g] ? {1'b0, g_first[level - 1].index[2 * g]} : {1'b1, g_first[level - 1].index[2 * g + 1]};
      end
    end
  end

  logic        field_found;
  logic [6:0]  first;

  assign field_found = g_first[6].any[0];
  assign first = {~field_found, g_first[6].index[0] & {6{field_found}}};

  // COUNT
  // Wallace reduction: full adders compress each column of equal weight until two rows remain, which
  // one short adder sums.
  logic [6:0] count;

  always_comb begin
    logic [63:0] column [7];
    logic [63:0] next_column [7];
    int          height [7];
    int          next_height [7];
    logic [6:0]  row0;
    logic [6:0]  row1;
    for (int w = 0; w < 7; w++) begin
      column[w] = '0;
      height[w] = 0;
    end
    column[0] = f;
    height[0] = 64;
    for (int round = 0; round < 10; round++) begin
      for (int w = 0; w < 7; w++) begin
        next_column[w] = '0;
        next_height[w] = 0;
      end
      for (int w = 0; w < 7; w++) begin
        for (int i = 0; i + 2 < height[w]; i += 3) begin
          next_column[w][next_height[w]] = column[w][i] ^ column[w][i + 1] ^ column[w][i + 2];
          next_height[w]++;
          if (w < 6) begin
            next_column[w + 1][next_height[w + 1]] = (column[w][i] & column[w][i + 1]) | (column[w][i + 2] & (column[w][i] | column[w][i + 1]));
            next_height[w + 1]++;
          end
        end
        for (int i = height[w] - height[w] % 3; i < height[w]; i++) begin
          next_column[w][next_height[w]] = column[w][i];
          next_height[w]++;
        end
      end
      column = next_column;
      height = next_height;
    end
    for (int w = 0; w < 7; w++) begin
      row0[w] = column[w][0];
      row1[w] = height[w] > 1 ? column[w][1] : 1'b0;
    end
    count = row0 + row1;
  end

  // RESULT SELECT
  logic [63:0] outcome;

  always_comb begin
    outcome = {64{op[OP_EXTRACT]}} & f;
    outcome |= {64{op[OP_INSERT]}} & inserted;
    outcome |= {64{op[OP_ADD] | op[OP_SUB]}} & sum;
    outcome |= {64{op[OP_SET_BIT]}} & with_bit;
    outcome |= {64{op[OP_CLEAR_BIT]}} & without_bit;
    outcome |= {64{op[OP_FIND_FIRST]}} & {57'd0, first};
    outcome |= {64{op[OP_COUNT]}} & {57'd0, count};
  end

  // ZERO TEST
  // Each op has its own zero test beside the datapath so the flag does not wait for the result select.
  // A sum is zero when every bit of A xor F equals the carry A or F one place below, and a difference
  // when A equals F, so neither waits for the carry chain.
  logic field_zero;
  logic kept_zero;
  logic sum_zero;
  logic difference_zero;
  logic cleared_zero;
  logic zero;

  assign field_zero = ~|f;
  assign kept_zero = ~|kept;
  assign sum_zero = ~|((a ^ f) ^ {a[62:0] | f[62:0], 1'b0});
  assign difference_zero = ~|(a ^ f);
  assign cleared_zero = ~|without_bit;

  always_comb begin
    zero = op[OP_EXTRACT] & field_zero;
    zero |= op[OP_INSERT] & field_zero & kept_zero;
    zero |= op[OP_ADD] & sum_zero;
    zero |= op[OP_SUB] & difference_zero;
    zero |= op[OP_CLEAR_BIT] & cleared_zero;
    zero |= op[OP_FIND_FIRST] & f[0];
    zero |= op[OP_COUNT] & field_zero;
  end

  // FLAG AND BRANCH FIELD
  assign flag = condition[1] ? (outcome[63] ^ condition[0]) : (zero ^ condition[0]);
  assign field = outcome[3:0];

  // RESULT REGISTER
  always_ff @(posedge result_clk) begin
    result <= outcome;
  end

endmodule
