// Execution pipeline: sequencer, register file and the two bitfield ALUs.
module ppe_execute
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         dispatch_valid,
  input  logic [CONTEXT_BITS-1:0]      dispatch_context,
  input  logic [HEADER_BITS-1:0]       dispatch_header,
  input  logic [PC_BITS-1:0]           dispatch_pc,
  input  logic                         window_ahead,
  input  logic                         grant_ahead,
  output logic [CONTEXTS-1:0]          context_idle,
  output logic                         pipeline_empty,

  input  logic                         code_write,
  input  logic [PC_BITS-1:0]           code_address,
  input  logic [CODE_BITS-1:0]         code_data,
  output logic [1:0]                   sram_enable,

  input  logic [7:0]                   egress_free,
  output logic                         push_valid,
  output logic [HEADER_BITS-1:0]       push_header,

  output logic                         dir_read,
  output logic [7:0]                   dir_read_set,
  output logic [27:0]                  dir_read_tag,
  input  logic                         dir_result_valid,
  input  logic                         result_ahead,
  input  logic [ENTRY_BITS-1:0]        dir_result_entry,
  input  logic [ENTRY_BITS-1:0]        dir_result_status,
  output logic                         dir_write,
  output logic [7:0]                   dir_write_set,
  output logic [1:0]                   dir_write_way,
  output logic [ENTRY_DATA_BITS-1:0]   dir_write_data
);

  // STAGE CLOCKS
  logic operand_clk;
  logic result_clk;

  // S2 READ
  logic [CONTEXTS-1:0] read_context;
  logic [13:0]         source_a;
  logic [13:0]         source_b;
  logic [13:0]         source_c;
  logic [15:0]         immediate;
  logic                alu1_immediate;
  logic [22:0]         alu0_control;
  logic [22:0]         alu1_control;
  logic [63:0]         alu0_a;
  logic [63:0]         alu0_b;
  logic [63:0]         alu1_a;
  logic [63:0]         alu1_b;
  logic [1:0]          status_way;

  // S3 BRANCH
  logic       branch_flag;
  logic [3:0] branch_field;
  logic       unused_flag;
  logic [3:0] unused_field;

  // S4 WRITE
  logic                      write_ahead;
  logic [CONTEXTS-1:0][7:0]  write_enable;
  logic [7:0]                write_port1;
  logic [CONTEXTS-1:0]       result_context;
  logic [63:0]               result0;
  logic [63:0]               result1;

  // NEXT CYCLE
  logic [CONTEXTS-1:0]       idle_ahead;

  ppe_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_context(dispatch_context),
    .dispatch_pc(dispatch_pc),
    .window_ahead(window_ahead),
    .context_idle(context_idle),
    .idle_ahead(idle_ahead),
    .pipeline_empty(pipeline_empty),
    .code_write(code_write),
    .code_address(code_address),
    .code_data(code_data),
    .sram_enable(sram_enable),
    .egress_free(egress_free),
    .operand_clk(operand_clk),
    .read_context(read_context),
    .source_a(source_a),
    .source_b(source_b),
    .source_c(source_c),
    .immediate(immediate),
    .alu1_immediate(alu1_immediate),
    .alu0_control(alu0_control),
    .alu1_control(alu1_control),
    .message_set(dir_read_set),
    .status_way(status_way),
    .dir_read(dir_read),
    .result_clk(result_clk),
    .branch_flag(branch_flag),
    .branch_field(branch_field),
    .write_ahead(write_ahead),
    .write_enable(write_enable),
    .write_port1(write_port1),
    .result_context(result_context),
    .push_valid(push_valid),
    .dir_write(dir_write),
    .dir_write_set(dir_write_set),
    .dir_write_way(dir_write_way),
    .dir_result_valid(dir_result_valid)
  );

  ppe_regfile regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dispatch_header(dispatch_header),
    .grant_ahead(grant_ahead),
    .idle_ahead(idle_ahead),
    .read_context(read_context),
    .source_a(source_a),
    .source_b(source_b),
    .source_c(source_c),
    .immediate(immediate),
    .alu1_immediate(alu1_immediate),
    .alu0_a(alu0_a),
    .alu0_b(alu0_b),
    .alu1_a(alu1_a),
    .alu1_b(alu1_b),
    .message_set(dir_read_set),
    .message_tag(dir_read_tag),
    .status_way(status_way),
    .write_ahead(write_ahead),
    .write_enable(write_enable),
    .write_port1(write_port1),
    .result0(result0),
    .result1(result1),
    .dir_result_valid(dir_result_valid),
    .result_ahead(result_ahead),
    .result_context(result_context),
    .dir_result_entry(dir_result_entry),
    .dir_result_status(dir_result_status[8:0])
  );

  ppe_alu alu0 (
    .operand_clk(operand_clk),
    .result_clk(result_clk),
    .operand_a(alu0_a),
    .operand_b(alu0_b),
    .control(alu0_control),
    .flag(branch_flag),
    .field(branch_field),
    .result(result0)
  );

  // Only the flag and field of ALU 0 steer branches.
  ppe_alu alu1 (
    .operand_clk(operand_clk),
    .result_clk(result_clk),
    .operand_a(alu1_a),
    .operand_b(alu1_b),
    .control(alu1_control),
    .flag(unused_flag),
    .field(unused_field),
    .result(result1)
  );

  // S4 OUTPUTS
  assign push_header = {result1, result0};
  assign dir_write_data = result1[ENTRY_DATA_BITS-1:0];

  // CHECKS
  // Checks start after the first reset, because the state before it is undefined.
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
    if (rst_n && checking && dir_result_valid) begin
      assert (dir_result_status[63:9] == '0);
    end
  end

endmodule
