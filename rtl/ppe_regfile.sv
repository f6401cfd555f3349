// Per-context registers, message headers and directory results, with the three operand read ports.
module ppe_regfile
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [HEADER_BITS-1:0]       dispatch_header,
  input  logic                         grant_ahead,      // a grant is possible in the next cycle
  input  logic [CONTEXTS-1:0]          idle_ahead,       // context idle flags of the next cycle

  input  logic [CONTEXTS-1:0]          read_context,     // S2, one-hot
  input  logic [13:0]                  source_a,         // one-hot by operand source code
  input  logic [13:0]                  source_b,
  input  logic [13:0]                  source_c,
  input  logic [15:0]                  immediate,
  input  logic                         alu1_immediate,
  output logic [63:0]                  alu0_a,
  output logic [63:0]                  alu0_b,
  output logic [63:0]                  alu1_a,
  output logic [63:0]                  alu1_b,
  output logic [7:0]                   message_set,
  output logic [27:0]                  message_tag,
  output logic [1:0]                   status_way,

  input  logic                         write_ahead,      // S3, an S4 register write next cycle
  input  logic [CONTEXTS-1:0][7:0]     write_enable,
  input  logic [7:0]                   write_port1,
  input  logic [63:0]                  result0,
  input  logic [63:0]                  result1,
  input  logic                         dir_result_valid,
  input  logic                         result_ahead,     // S3, a directory result next cycle
  input  logic [CONTEXTS-1:0]          result_context,   // S4, one-hot
  input  logic [63:0]                  dir_result_entry,
  input  logic [8:0]                   dir_result_status
);

  // GATE ENABLES
  // The dispatcher grants the lowest idle context, so a header can only load into the context that
  // will be the lowest idle one in the next cycle. Each enable is registered one cycle ahead, since
  // the grant settles too late for a gate. A header register may then also load in a cycle without a
  // grant, but only while its context is idle, when nothing reads it.
  logic                unit_enable;
  logic [CONTEXTS-1:0] header_enable;
  logic [CONTEXTS-1:0] lowest_idle;

  always_comb begin
    lowest_idle = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (idle_ahead[c]) begin
        lowest_idle = CONTEXTS'(1) << c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
      header_enable <= '0;
    end else begin
      unit_enable <= (grant_ahead & (|idle_ahead)) | write_ahead | result_ahead;
      header_enable <= {CONTEXTS{grant_ahead}} & lowest_idle;
    end
  end

  // UNIT CLOCK
  logic unit_clk;

  ppe_clock_gate unit_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // WRITE DATA
  logic [63:0] write_data [8];

  for (genvar r = 0; r < 8; r++) begin : g_write_data
    assign write_data[r] = write_port1[r] ? result1 : result0;
  end

  // CONTEXT STORAGE
  // Status bits [63:9] are always zero, so only [8:0] are kept.
  logic [63:0]             registers [CONTEXTS][8];
  logic [HEADER_BITS-1:0]  header [CONTEXTS];
  logic [63:0]             entry [CONTEXTS];
  logic [8:0]              status [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar r = 0; r < 8; r++) begin : g_register
      logic        register_clk;
      logic [63:0] value;

      ppe_clock_gate gate (
        .clk(unit_clk),
        .rst_n(rst_n),
        .enable(write_enable[c][r]),
        .scan_en(scan_en),
        .gated_clk(register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= write_data[r];
      end

      assign registers[c][r] = value;
    end

    logic                   header_clk;
    logic                   result_clk;
    logic [HEADER_BITS-1:0] header_value;
    logic [63:0]            entry_value;
    logic [8:0]             status_value;

    ppe_clock_gate header_gate (
      .clk(unit_clk),
      .rst_n(rst_n),
      .enable(header_enable[c]),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_value <= dispatch_header;
    end

    ppe_clock_gate result_gate (
      .clk(unit_clk),
      .rst_n(rst_n),
      .enable(dir_result_valid & result_context[c]),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      entry_value <= dir_result_entry;
      status_value <= dir_result_status;
    end

    assign header[c] = header_value;
    assign entry[c] = entry_value;
    assign status[c] = status_value;
  end

  // CONTEXT NUMBER
  logic [CONTEXT_BITS-1:0] context_number;

  always_comb begin
    context_number = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_number |= {CONTEXT_BITS{read_context[c]}} & CONTEXT_BITS'(c);
    end
  end

  // READ PORTS
  logic [13:0] port_source [3];
  logic [63:0] port_value [3];

  assign port_source[0] = source_a;
  assign port_source[1] = source_b;
  assign port_source[2] = source_c;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      port_value[p] = {64{port_source[p][SRC_IMMEDIATE]}} & {48'd0, immediate};
      port_value[p] |= {64{port_source[p][SRC_CONTEXT]}} & {{(64 - CONTEXT_BITS){1'b0}}, context_number};
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int r = 0; r < 8; r++) begin
          port_value[p] |= {64{read_context[c] & port_source[p][r]}} & registers[c][r];
        end
        port_value[p] |= {64{read_context[c] & port_source[p][SRC_HEADER_LOW]}} & header[c][63:0];
        port_value[p] |= {64{read_context[c] & port_source[p][SRC_HEADER_HIGH]}} & header[c][127:64];
        port_value[p] |= {64{read_context[c] & port_source[p][SRC_ENTRY]}} & entry[c];
        port_value[p] |= {64{read_context[c] & port_source[p][SRC_STATUS]}} & {55'd0, status[c]};
      end
    end
  end

  assign alu0_a = port_value[0];
  assign alu0_b = port_value[1];
  assign alu1_a = port_value[2];
  assign alu1_b = alu1_immediate ? {48'd0, immediate} : port_value[1];

  // MESSAGE FIELDS
  always_comb begin
    message_set = '0;
    message_tag = '0;
    status_way = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      message_set |= {8{read_context[c]}} & header[c][SET_MSB:SET_LSB];
      message_tag |= {28{read_context[c]}} & header[c][TAG_MSB:TAG_LSB];
      status_way |= {2{read_context[c]}} & status[c][S_WAY_LSB +: 2];
    end
  end

endmodule
