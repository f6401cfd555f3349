// Microcode sequencer: context state, issue select, microcode store, decode and next PC.
module ppe_sequencer
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         dispatch_valid,
  input  logic [CONTEXT_BITS-1:0]      dispatch_context,
  input  logic [PC_BITS-1:0]           dispatch_pc,
  input  logic                         window_ahead,     // a window entry in the next cycle
  output logic [CONTEXTS-1:0]          context_idle,
  output logic [CONTEXTS-1:0]          idle_ahead,
  output logic                         pipeline_empty,

  input  logic                         code_write,
  input  logic [PC_BITS-1:0]           code_address,
  input  logic [CODE_BITS-1:0]         code_data,
  output logic [1:0]                   sram_enable,

  input  logic [7:0]                   egress_free,

  output logic                         operand_clk,      // S2 stage clock for the ALU operand registers
  output logic [CONTEXTS-1:0]          read_context,
  output logic [13:0]                  source_a,
  output logic [13:0]                  source_b,
  output logic [13:0]                  source_c,
  output logic [15:0]                  immediate,
  output logic                         alu1_immediate,
  output logic [22:0]                  alu0_control,
  output logic [22:0]                  alu1_control,
  input  logic [7:0]                   message_set,
  input  logic [1:0]                   status_way,
  output logic                         dir_read,

  output logic                         result_clk,       // S3 stage clock for the ALU result registers
  input  logic                         branch_flag,
  input  logic [3:0]                   branch_field,

  output logic                         write_ahead,
  output logic [CONTEXTS-1:0][7:0]     write_enable,
  output logic [7:0]                   write_port1,
  output logic [CONTEXTS-1:0]          result_context,
  output logic                         push_valid,
  output logic                         dir_write,
  output logic [7:0]                   dir_write_set,
  output logic [1:0]                   dir_write_way,
  input  logic                         dir_result_valid
);

  // UNIT CLOCK
  logic unit_enable;
  logic unit_clk;

  ppe_clock_gate unit_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // STATE, FETCH AND S4 CLOCKS
  // While one handler runs, its instruction moves through a different stage in each cycle, so the
  // unit clock stays on. These gates below it clock each group only in the cycles that can change it.
  logic state_enable;
  logic pc_enable;
  logic fetch_enable;
  logic control_enable;
  logic state_clk;
  logic pc_clk;
  logic fetch_clk;
  logic control_clk;

  ppe_clock_gate state_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(state_enable),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  ppe_clock_gate pc_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(pc_enable),
    .scan_en(scan_en),
    .gated_clk(pc_clk)
  );

  ppe_clock_gate fetch_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(fetch_enable),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  ppe_clock_gate control_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(control_enable),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // STAGE VALIDS
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;

  assign pipeline_empty = ~(s1_valid | s2_valid | s3_valid | s4_valid);

  // STAGE CLOCKS
  logic stage1_clk;

  ppe_clock_gate stage1_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  ppe_clock_gate stage2_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  ppe_clock_gate stage3_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  // CONTEXT EVENTS
  logic [CONTEXTS-1:0] granted;
  logic [CONTEXTS-1:0] ending;
  logic [CONTEXTS-1:0] resuming;
  logic [CONTEXTS-1:0] issuing;
  logic [CONTEXTS-1:0] context_ready;
  logic [CONTEXTS-1:0] idle_next;
  logic [CONTEXTS-1:0] ready_next;
  logic [PC_BITS-1:0]  pc [CONTEXTS];
  logic [PC_BITS-1:0]  next_pc;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_granted
    assign granted[c] = dispatch_valid & (dispatch_context == CONTEXT_BITS'(c));
  end

  assign idle_next = (context_idle & ~granted) | ending;
  assign ready_next = (context_ready & ~issuing) | granted | resuming;
  assign idle_ahead = idle_next;

  // CONTEXT STATE
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      context_idle <= '1;
      context_ready <= '0;
    end else begin
      context_idle <= idle_next;
      context_ready <= ready_next;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_pc
    always_ff @(posedge pc_clk) begin
      if (granted[c]) begin
        pc[c] <= dispatch_pc;
      end else if (resuming[c]) begin
        pc[c] <= next_pc;
      end
    end
  end

  // S0 ISSUE LIMITS
  // Every instruction in S1 to S4 may still push, so each is counted before the microinstruction is
  // known. No SRAM output reaches S0. The pending-write buffer needs no limit here: a writing
  // instruction sends no set index in its S2 cycle, which lets the buffer drain an entry, so it never
  // holds more than three entries.
  logic [2:0] stages_busy;
  logic       room;
  logic       s2_dir_write;
  logic       s3_dir_write;

  assign stages_busy = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid);
  assign room = egress_free > 8'(stages_busy);

  // S0 ROUND-ROBIN SELECT
  // A context wins when it is ready and no ready context lies between the last winner and it.
  logic [CONTEXTS-1:0] last_issue;
  logic [CONTEXTS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int l = 0; l < CONTEXTS; l++) begin
        logic blocked;
        int distance;
        distance = (c - l + CONTEXTS) % CONTEXTS;
        if (distance == 0) begin
          distance = CONTEXTS;
        end
        blocked = 1'b0;
        for (int k = 1; k < CONTEXTS; k++) begin
          if (k < distance) begin
            blocked |= context_ready[(l + k) % CONTEXTS];
          end
        end
        selected[c] |= last_issue[l] & context_ready[c] & ~blocked;
      end
    end
  end

  assign issuing = selected & {CONTEXTS{room}};

  logic issue;

  assign issue = |issuing;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      last_issue <= CONTEXTS'(1) << (CONTEXTS - 1);
    end else if (issue) begin
      last_issue <= selected;
    end
  end

  // S0 FETCH ADDRESS
  logic [PC_BITS-1:0] issue_pc;

  always_comb begin
    issue_pc = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_pc |= {PC_BITS{selected[c]}} & pc[c];
    end
  end

  // MICROCODE STORE
  // Both banks share address and data. Only the bank that PC[8] or the code address names is enabled.
  logic [7:0]           bank_address;
  logic [CODE_BITS-1:0] bank_data [2];

  assign bank_address = code_write ? code_address[7:0] : issue_pc[7:0];
  assign sram_enable[0] = (issue & ~issue_pc[8]) | (code_write & ~code_address[8]);
  assign sram_enable[1] = (issue & issue_pc[8]) | (code_write & code_address[8]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ppe_sram_256x128 store (
      .clk(fetch_clk),
      .enable(sram_enable[bank]),
      .write(code_write),
      .address(bank_address),
      .write_data(code_data),
      .read_data(bank_data[bank])
    );
  end

  // S1 REGISTERS
  logic [CONTEXTS-1:0] s1_context;
  logic [PC_BITS-1:0]  s1_pc;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge fetch_clk) begin
    s1_context <= selected;
    s1_pc <= issue_pc;
  end

  // S1 BANK SELECT
  // The reserved bits [27:0] are never read.
  logic [CODE_BITS-1:0] fetched;
  logic [55:0]          unused_reserved;

  assign fetched = s1_pc[8] ? bank_data[1] : bank_data[0];
  assign unused_reserved = {bank_data[1][27:0], bank_data[0][27:0]};

  assign ending = {CONTEXTS{s1_valid & fetched[I_END]}} & s1_context;

  // S1 PREDECODE
  function automatic logic [13:0] source_select(input logic [3:0] code);
    source_select = '0;
    for (int s = 0; s < 14; s++) begin
      source_select[s] = code == 4'(s);
    end
  endfunction

  logic [1:0] fetched_branch;
  logic [1:0] fetched_dir;

  assign fetched_branch = fetched[I_BRANCH_LSB +: 2];
  assign fetched_dir = fetched[I_DIR_LSB +: 2];

  // S2 REGISTERS (INSTRUCTION REGISTER)
  logic               s2_end;
  logic               s2_jump;
  logic               s2_flag_branch;
  logic               s2_field_branch;
  logic [8:0]         s2_target;
  logic [PC_BITS-1:0] s2_pc_plus_one;
  logic               s2_dir_read;
  logic               s2_fixed_way;
  logic [1:0]         s2_way;
  logic               s2_push;
  logic               s2_write0;
  logic [2:0]         s2_dest0;
  logic               s2_write1;
  logic [2:0]         s2_dest1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    read_context <= s1_context;
    s2_pc_plus_one <= s1_pc + 1'b1;
    s2_end <= fetched[I_END];
    s2_jump <= fetched_branch == BRANCH_JUMP;
    s2_flag_branch <= fetched_branch == BRANCH_FLAG;
    s2_field_branch <= fetched_branch == BRANCH_FIELD;
    s2_target <= fetched[I_TARGET_LSB +: 9];
    s2_dir_read <= fetched_dir == DIR_READ;
    s2_dir_write <= fetched_dir[1];
    s2_fixed_way <= fetched_dir == DIR_WRITE_WAY;
    s2_way <= fetched[I_DIR_WAY_LSB +: 2];
    s2_push <= fetched[I_PUSH];
    s2_write0 <= fetched[I_WRITE0];
    s2_dest0 <= fetched[I_DEST0_LSB +: 3];
    s2_write1 <= fetched[I_WRITE1];
    s2_dest1 <= fetched[I_DEST1_LSB +: 3];
    source_a <= source_select(fetched[I_SOURCE_A_LSB +: 4]);
    source_b <= source_select(fetched[I_SOURCE_B_LSB +: 4]);
    source_c <= source_select(fetched[I_SOURCE_C_LSB +: 4]);
    alu1_immediate <= fetched[I_ALU1_IMMEDIATE];
    immediate <= fetched[I_IMMEDIATE_LSB +: 16];
    alu0_control <= fetched[I_ALU0_LSB +: 23];
    alu1_control <= fetched[I_ALU1_LSB +: 23];
  end

  // S2 DIRECTORY READ
  assign dir_read = s2_valid & s2_dir_read;

  // S2 BRANCH PREPARATION
  // Both candidate PCs are settled in S2, so S3 only picks one by the flag and, for the 16-way
  // branch, inserts the field in bits [3:0].
  logic [PC_BITS-1:0] pc_on_flag;
  logic [PC_BITS-1:0] pc_on_clear;

  assign pc_on_flag = (s2_jump | s2_flag_branch | s2_field_branch) ? s2_target : s2_pc_plus_one;
  assign pc_on_clear = (s2_jump | s2_field_branch) ? s2_target : s2_pc_plus_one;

  // S3 REGISTERS
  logic [CONTEXTS-1:0] s3_context;
  logic                s3_end;
  logic [PC_BITS-1:0]  s3_pc_on_flag;
  logic [PC_BITS-1:0]  s3_pc_on_clear;
  logic                s3_field_branch;
  logic                s3_dir_read;
  logic [7:0]          s3_set;
  logic [1:0]          s3_way;
  logic                s3_push;
  logic                s3_write0;
  logic [2:0]          s3_dest0;
  logic                s3_write1;
  logic [2:0]          s3_dest1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    s3_context <= read_context;
    s3_end <= s2_end;
    s3_pc_on_flag <= pc_on_flag;
    s3_pc_on_clear <= pc_on_clear;
    s3_field_branch <= s2_field_branch;
    s3_dir_read <= s2_dir_read;
    s3_dir_write <= s2_dir_write;
    s3_set <= message_set;
    s3_way <= s2_fixed_way ? s2_way : status_way;
    s3_push <= s2_push;
    s3_write0 <= s2_write0;
    s3_dest0 <= s2_dest0;
    s3_write1 <= s2_write1;
    s3_dest1 <= s2_dest1;
  end

  // S3 NEXT PC
  // The flag and the branch field arrive last, so they only drive the final muxes.
  assign next_pc[8:4] = branch_flag ? s3_pc_on_flag[8:4] : s3_pc_on_clear[8:4];
  assign next_pc[3:0] = s3_field_branch ? branch_field : (branch_flag ? s3_pc_on_flag[3:0] : s3_pc_on_clear[3:0]);

  assign resuming = {CONTEXTS{s3_valid & ~s3_end}} & s3_context;

  // S4 CONTROL
  logic s4_dir_read;

  assign write_ahead = s3_valid & (s3_write0 | s3_write1);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_dir_read <= 1'b0;
      push_valid <= 1'b0;
      dir_write <= 1'b0;
      write_enable <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_dir_read <= s3_valid & s3_dir_read;
      push_valid <= s3_valid & s3_push;
      dir_write <= s3_valid & s3_dir_write;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int r = 0; r < 8; r++) begin
          write_enable[c][r] <= s3_valid & s3_context[c] & ((s3_write0 & (s3_dest0 == 3'(r))) | (s3_write1 & (s3_dest1 == 3'(r))));
        end
      end
    end
  end

  always_ff @(posedge result_clk) begin
    result_context <= s3_context;
    dir_write_set <= s3_set;
    dir_write_way <= s3_way;
    for (int r = 0; r < 8; r++) begin
      write_port1[r] <= s3_write1 & (s3_dest1 == 3'(r));
    end
  end

  // GATE ENABLES
  // Each enable is a flop on the free-running clock, set one cycle ahead, because the grant is decided
  // too late in its cycle to reach a gate. A grant or code write needs a window entry, an issue a ready
  // context, an end an S1 instruction and a resume an S3 instruction. A PC changes only on a grant or
  // a resume, and the S4 control flops only while S3 or S4 is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
      state_enable <= 1'b0;
      pc_enable <= 1'b0;
      fetch_enable <= 1'b0;
      control_enable <= 1'b0;
    end else begin
      unit_enable <= window_ahead | ~&idle_next | issue | s1_valid | s2_valid | s3_valid;
      state_enable <= window_ahead | (|ready_next) | issue | s2_valid;
      pc_enable <= window_ahead | s2_valid;
      fetch_enable <= window_ahead | (|ready_next);
      control_enable <= s2_valid | s3_valid;
    end
  end

  // CHECKS
  // Checks start after the first reset, because the state before it is undefined. The flag feeds
  // only assertions, so synthesis drops it with them.
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      if (dispatch_valid) begin
        assert (|(granted & context_idle));
      end
      if (code_write) begin
        assert (pipeline_empty && &context_idle);
      end
      assert (dir_result_valid == s4_dir_read);
    end
  end

endmodule
