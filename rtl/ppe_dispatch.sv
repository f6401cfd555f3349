// Dispatch window, dispatch table and configuration packet handling.
module ppe_dispatch
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                queue_valid,
  input  logic [127:0]        queue_header,    // in the cycle after queue_pop
  output logic                queue_pop,

  output logic                dispatch_valid,
  output logic [2:0]          dispatch_context,
  output logic [127:0]        dispatch_header,
  output logic [8:0]          dispatch_pc,
  output logic                window_ahead,    // a window entry in the next cycle
  output logic                grant_ahead,     // and the enable bit set with it

  input  logic [CONTEXTS-1:0] context_idle,
  input  logic                pipeline_empty,
  input  logic                pending_empty,
  input  logic                sweep_done,

  output logic                code_write,
  output logic [8:0]          code_address,
  output logic [127:0]        code_data,

  output logic                raw_write,
  output logic                raw_read,
  output logic [7:0]          raw_set,
  output logic [1:0]          raw_way,
  output logic [63:0]         raw_data,
  input  logic                raw_read_valid,
  input  logic [63:0]         raw_read_data,

  output logic                dispatch_push,
  output logic [127:0]        dispatch_push_header,
  input  logic [7:0]          egress_free,

  output logic                dispatch_idle    // window empty, nothing arriving or pushing
);

  localparam int WINDOW = 4;
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;
  localparam int TYPES = 64;

  logic                    unit_clk;

  logic [WINDOW-1:0]       entry_valid;
  logic [127:0]            entry_header [WINDOW];
  logic [8:0]              entry_pc [WINDOW];
  logic [5:0]              entry_type [WINDOW];
  logic [WINDOW-1:0]       entry_config;
  logic [PAIRS-1:0]        age;            // set when the lower slot of the pair is older
  logic [WINDOW-1:0]       older_than [WINDOW];

  logic                    arriving;
  logic [WINDOW-1:0]       fill;
  logic [2:0]              occupancy;
  logic [5:0]              arrival_type;
  logic [8:0]              arrival_pc;

  logic [WINDOW-1:0]       oldest;
  logic [WINDOW-1:0]       oldest_config;
  logic [WINDOW-1:0]       busy;
  logic [WINDOW-1:0]       behind_config;
  logic [WINDOW-1:0]       startable;
  logic [WINDOW-1:0]       candidate;
  logic [WINDOW-1:0]       pick;
  logic [127:0]            picked_header;
  logic [8:0]              picked_pc;
  logic                    remove;

  logic                    enable_bit;
  logic                    any_idle;
  logic                    all_idle;
  logic [2:0]              free_context;
  logic [7:0]              busy_set [CONTEXTS];
  logic                    grant;

  logic                    quiet;
  logic                    egress_room;
  logic                    refuse;
  logic [3:0]              head_op;
  logic                    config_ready;
  logic                    act;
  logic                    answer_wait;
  logic                    answer;
  logic                    push_load;
  logic                    push_clk;

  logic                    table_write;
  logic [5:0]              table_index;
  logic [8:0]              written_pc;
  logic [TYPES-1:0]        table_valid;
  logic [8:0]              table_start [TYPES];

  logic                    staging_clk;
  logic [63:0]             staged_low;

  logic                    table_pending;
  logic [TYPES-1:0]        table_select;
  logic                    table_stage_clk;
  logic [5:0]              staged_index;
  logic                    staged_valid;
  logic [8:0]              staged_start;

  logic [WINDOW-1:0]       valid_next;
  logic                    enable_next;

  // UNIT GATE
  ppe_clock_gate unit_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable((|entry_valid) | queue_valid | arriving | dispatch_push | table_pending),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  assign dispatch_idle = ~(|entry_valid) & ~arriving & ~dispatch_push;

  // WINDOW AGE
  // Each pair of slots keeps one bit, so the order of any two entries is known
  // without moving headers between slots.
  for (genvar i = 0; i < WINDOW; i++) begin : pair_row
    for (genvar j = i + 1; j < WINDOW; j++) begin : pair
      localparam int BIT = i * (2 * WINDOW - i - 1) / 2 + j - i - 1;

      assign older_than[j][i] = age[BIT];
      assign older_than[i][j] = ~age[BIT];

      always_ff @(posedge unit_clk) begin
        if (!rst_n) begin
          age[BIT] <= 1'b0;
        end else if (arriving & fill[j]) begin
          age[BIT] <= 1'b1;
        end else if (arriving & fill[i]) begin
          age[BIT] <= 1'b0;
        end
      end
    end

    assign older_than[i][i] = 1'b0;
  end

  // ARRIVAL
  // A pop is made only when the window will have a free slot for the header in the next
  // cycle, counting the header of the previous pop that arrives now.
  assign occupancy = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]}
                   + {2'd0, entry_valid[3]} + {2'd0, arriving};
  assign queue_pop = queue_valid & (occupancy < 3'd4);

  assign fill[0] = ~entry_valid[0];
  assign fill[1] = ~entry_valid[1] & entry_valid[0];
  assign fill[2] = ~entry_valid[2] & (&entry_valid[1:0]);
  assign fill[3] = ~entry_valid[3] & (&entry_valid[2:0]);

  assign arrival_type = queue_header[TYPE_MSB:TYPE_LSB];

  // A dispatch-table write in the arrival cycle, or one still staged, is forwarded to the arriving header.
  always_comb begin
    if (table_write & (table_index == arrival_type)) begin
      arrival_pc = written_pc;
    end else if (table_pending & (staged_index == arrival_type)) begin
      arrival_pc = staged_valid ? staged_start : 9'd0;
    end else if (table_valid[arrival_type]) begin
      arrival_pc = table_start[arrival_type];
    end else begin
      arrival_pc = 9'd0;
    end
  end

  // WINDOW ENTRIES
  for (genvar i = 0; i < WINDOW; i++) begin : slot
    logic slot_clk;
    logic [127:0] header;

    assign entry_type[i] = entry_header[i][TYPE_MSB:TYPE_LSB];
    assign entry_config[i] = (entry_type[i] == TYPE_CONFIG);

    ppe_clock_gate header_gate (
      .clk(unit_clk),
      .rst_n(rst_n),
      .enable(arriving & fill[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      header <= queue_header;
    end

    assign entry_header[i] = header;

    always_ff @(posedge unit_clk) begin
      if (arriving & fill[i]) begin
        entry_pc[i] <= arrival_pc;
      end else if (table_write & (entry_type[i] == table_index)) begin
        entry_pc[i] <= written_pc;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (remove & pick[i]) begin
        entry_valid[i] <= 1'b0;
      end else if (arriving & fill[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= queue_pop;
    end
  end

  // SELECTION
  for (genvar i = 0; i < WINDOW; i++) begin : select
    logic [CONTEXTS-1:0] holds_set;

    for (genvar c = 0; c < CONTEXTS; c++) begin : context_set
      assign holds_set[c] = ~context_idle[c] & (busy_set[c] == entry_header[i][SET_MSB:SET_LSB]);
    end

    assign busy[i] = |holds_set;
    assign oldest[i] = entry_valid[i] & ~(|(entry_valid & older_than[i]));
    assign oldest_config[i] = oldest[i] & entry_config[i];
    assign behind_config[i] = |(entry_valid & entry_config & older_than[i]);
    assign startable[i] = entry_valid[i] & ~entry_config[i] & ~busy[i] & ~behind_config[i];
    assign candidate[i] = startable[i] & ~(|(startable & older_than[i]));
  end

  // With the enable bit clear only the oldest entry is looked at, so the window
  // drains in arrival order.
  assign pick = enable_bit ? (candidate | oldest_config) : oldest;

  always_comb begin
    picked_header = '0;
    picked_pc = '0;
    for (int i = 0; i < WINDOW; i++) begin
      picked_header = picked_header | ({128{pick[i]}} & entry_header[i]);
      picked_pc = picked_pc | ({9{pick[i]}} & entry_pc[i]);
    end
  end

  // GRANT
  assign any_idle = |context_idle;
  assign all_idle = &context_idle;

  always_comb begin
    free_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (context_idle[c]) begin
        free_context = 3'(c);
      end
    end
  end

  assign grant = enable_bit & any_idle & (|candidate);

  assign dispatch_valid = grant;
  assign dispatch_context = free_context;
  assign dispatch_header = picked_header;
  assign dispatch_pc = picked_pc;

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_record
    always_ff @(posedge unit_clk) begin
      if (grant & (free_context == 3'(c))) begin
        busy_set[c] <= picked_header[SET_MSB:SET_LSB];
      end
    end
  end

  // CONFIGURATION PACKETS
  assign quiet = all_idle & pipeline_empty;
  assign egress_room = (egress_free != 8'd0) & ~((egress_free == 8'd1) & dispatch_push);

  always_comb begin
    head_op = '0;
    for (int i = 0; i < WINDOW; i++) begin
      head_op = head_op | ({4{oldest[i]}} & entry_header[i][CONFIG_OP_MSB:CONFIG_OP_LSB]);
    end
  end

  assign config_ready = (|oldest_config) & quiet & pending_empty & sweep_done & ~answer_wait;
  assign act = config_ready & ((head_op != CONFIG_ENTRY_READ) | egress_room);

  assign code_write = act & (head_op == CONFIG_CODE_HIGH);
  assign code_address = picked_header[CONFIG_CODE_ADDRESS_LSB +: 9];
  assign code_data = {picked_header[63:0], staged_low};

  assign raw_write = act & (head_op == CONFIG_ENTRY_WRITE);
  assign raw_read = act & (head_op == CONFIG_ENTRY_READ);
  assign raw_set = picked_header[CONFIG_SET_LSB +: 8];
  assign raw_way = picked_header[CONFIG_WAY_LSB +: 2];
  assign raw_data = picked_header[63:0];

  assign table_write = act & (head_op == CONFIG_DISPATCH);
  assign table_index = picked_header[CONFIG_TYPE_LSB +: 6];
  assign written_pc = picked_header[CONFIG_VALID_BIT] ? picked_header[8:0] : 9'd0;

  // An entry-read packet stays in the window until its answer is taken, so it keeps
  // holding back younger messages.
  assign answer = answer_wait & raw_read_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      enable_bit <= 1'b0;
      answer_wait <= 1'b0;
    end else begin
      enable_bit <= enable_next;
      if (raw_read) begin
        answer_wait <= 1'b1;
      end else if (raw_read_valid) begin
        answer_wait <= 1'b0;
      end
    end
  end

  ppe_clock_gate staging_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(act & (head_op == CONFIG_CODE_LOW)),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_low <= picked_header[63:0];
  end

  // TABLE WRITE STAGING
  // A table write is held here for one cycle and lands in its entry at the next edge, so that each
  // entry gate takes its enable straight from a flop. The decoded action is too late for 64 gates.
  ppe_clock_gate table_stage_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(table_write | table_pending),
    .scan_en(scan_en),
    .gated_clk(table_stage_clk)
  );

  always_ff @(posedge table_stage_clk) begin
    if (!rst_n) begin
      table_select <= '0;
    end else begin
      for (int e = 0; e < TYPES; e++) begin
        table_select[e] <= table_write & (table_index == 6'(e));
      end
    end
  end

  always_ff @(posedge table_stage_clk) begin
    staged_index <= table_index;
    staged_valid <= picked_header[CONFIG_VALID_BIT];
    staged_start <= picked_header[8:0];
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= table_write;
    end
  end

  // DISPATCH TABLE
  for (genvar e = 0; e < TYPES; e++) begin : table_entry
    logic entry_clk;
    logic valid_bit;
    logic [8:0] start;

    ppe_clock_gate entry_gate (
      .clk(unit_clk),
      .rst_n(rst_n),
      .enable(table_select[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= staged_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      start <= staged_start;
    end

    assign table_valid[e] = valid_bit;
    assign table_start[e] = start;
  end

  // REFUSALS AND ANSWERS
  // No handler runs while the enable bit is clear, since the control packet that cleared it
  // waited for an idle engine, so a refusal never meets an S4 push.
  assign refuse = ~enable_bit & (|(oldest & ~entry_config)) & egress_room;
  assign push_load = refuse | answer;
  assign remove = grant | refuse | answer | (act & (head_op != CONFIG_ENTRY_READ));

  ppe_clock_gate push_gate (
    .clk(unit_clk),
    .rst_n(rst_n),
    .enable(push_load),
    .scan_en(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (answer) begin
      dispatch_push_header <= {TYPE_RAW_ENTRY, 42'd0, picked_header[CONFIG_SET_LSB +: 8], 6'd0,
                               picked_header[CONFIG_WAY_LSB +: 2], raw_read_data};
    end else begin
      dispatch_push_header <= {TYPE_REFUSED, picked_header[TYPE_LSB-1:REFUSED_TYPE_LSB+6],
                               picked_header[TYPE_MSB:TYPE_LSB], picked_header[REFUSED_TYPE_LSB-1:0]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      dispatch_push <= 1'b0;
    end else begin
      dispatch_push <= push_load;
    end
  end

  // NEXT CYCLE
  // The sequencer and register file register their gate enables from these, because a grant or a
  // code write needs a window entry and a grant also the enable bit.
  for (genvar i = 0; i < WINDOW; i++) begin : next_entry
    assign valid_next[i] = (entry_valid[i] & ~(remove & pick[i])) | (arriving & fill[i]);
  end

  assign enable_next = (act & (head_op == CONFIG_CONTROL)) ? picked_header[0] : enable_bit;
  assign window_ahead = |valid_next;
  assign grant_ahead = window_ahead & enable_next;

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
      assert (!(arriving & (&entry_valid)));
    end
  end

endmodule
