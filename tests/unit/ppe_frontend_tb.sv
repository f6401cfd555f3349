// Unit testbench of the inbound queue, dispatch, egress and ring with stand-ins for the pipeline and directory.
module ppe_frontend_tb;
  import ppe_pkg::*;

  localparam int CORE_HALF = 625;              // ps
  localparam int FABRIC_HALF = 500;
  localparam int WINDOW = 4;

  // CLOCKS AND WATCHDOG
  logic core_clk;
  logic fabric_clk;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #137;
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  initial begin
    #30_000_000;
    $display("BENCH FAIL watchdog expired");
    $fatal(1);
  end

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic scan_en;

  assign scan_en = 1'b0;

  ppe_reset_sync core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(1'b0),
    .rst_n(core_rst_sync_n)
  );

  ppe_reset_sync fabric_reset (
    .clk(fabric_clk),
    .rst_pin_n(fabric_rst_n),
    .test_mode(1'b0),
    .rst_n(fabric_rst_sync_n)
  );

  // UNITS UNDER TEST
  logic                in_valid;
  logic                in_ready;
  logic [127:0]        in_header;
  logic                out_valid;
  logic                out_ready;
  logic [127:0]        out_header;
  logic                queue_valid;
  logic                queue_pop;
  logic [127:0]        queue_header;
  logic [1:0]          inq_sram_enable;
  logic                dispatch_valid;
  logic [2:0]          dispatch_context;
  logic [127:0]        dispatch_header;
  logic [8:0]          dispatch_pc;
  logic [CONTEXTS-1:0] context_idle;
  logic                pipeline_empty;
  logic                pending_empty;
  logic                sweep_done;
  logic                code_write;
  logic [8:0]          code_address;
  logic [127:0]        code_data;
  logic                raw_write;
  logic                raw_read;
  logic [7:0]          raw_set;
  logic [1:0]          raw_way;
  logic [63:0]         raw_data;
  logic                raw_read_valid;
  logic [63:0]         raw_read_data;
  logic                dispatch_push;
  logic [127:0]        dispatch_push_header;
  logic [7:0]          egress_free;
  logic                dispatch_idle;
  logic                push_valid;
  logic [127:0]        push_header;
  logic                egress_empty;
  logic [1:0]          egress_sram_enable;
  logic [527:0]        ring_in;
  logic [527:0]        ring_out;

  ppe_inq inq (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(in_valid),
    .in_header(in_header),
    .in_ready(in_ready),
    .queue_valid(queue_valid),
    .queue_pop(queue_pop),
    .queue_header(queue_header),
    .sram_enable(inq_sram_enable)
  );

  ppe_dispatch dispatch (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_header(queue_header),
    .queue_pop(queue_pop),
    .dispatch_valid(dispatch_valid),
    .dispatch_context(dispatch_context),
    .dispatch_header(dispatch_header),
    .dispatch_pc(dispatch_pc),
    .context_idle(context_idle),
    .pipeline_empty(pipeline_empty),
    .pending_empty(pending_empty),
    .sweep_done(sweep_done),
    .code_write(code_write),
    .code_address(code_address),
    .code_data(code_data),
    .raw_write(raw_write),
    .raw_read(raw_read),
    .raw_set(raw_set),
    .raw_way(raw_way),
    .raw_data(raw_data),
    .raw_read_valid(raw_read_valid),
    .raw_read_data(raw_read_data),
    .dispatch_push(dispatch_push),
    .dispatch_push_header(dispatch_push_header),
    .egress_free(egress_free),
    .dispatch_idle(dispatch_idle)
  );

  ppe_egress egress (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_header(push_header),
    .dispatch_push(dispatch_push),
    .dispatch_push_header(dispatch_push_header),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .egress_free(egress_free),
    .egress_empty(egress_empty),
    .sram_enable(egress_sram_enable)
  );

  ppe_ring ring (
    .fabric_clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $fatal(1);
    end
  endfunction

  // REFERENCE MODEL
  // Updated in arrival order, which is the order the block must act in.
  typedef struct {
    int          order;
    int          epoch;
    logic [7:0]  set;
    logic        refused;
    logic [127:0] expected;
  } message_t;

  message_t     outstanding [int];
  logic [127:0] answers [$];
  int           answer_epochs [$];
  logic [136:0] code_writes [$];             // {address, data}
  logic [73:0]  raw_writes [$];              // {set, way, data}
  logic [9:0]   raw_reads [$];               // {set, way}
  logic         model_enable;
  logic [9:0]   model_table [64];
  logic [63:0]  model_staged;
  logic [63:0]  model_raw [256][4];
  int           model_epoch;
  int           accepted;
  int           last_accept_edge;
  int           arrival_sequence;
  int           grant_epoch [CONTEXTS];

  function automatic logic [127:0] refused_header(input logic [127:0] header);
    logic [127:0] result;
    result = header;
    result[127:122] = TYPE_REFUSED;
    result[61:56] = header[127:122];
    return result;
  endfunction

  function automatic logic [127:0] handler_output(input logic [127:0] header, input logic [8:0] pc);
    logic [127:0] result;
    result = header;
    result[72:64] = pc;
    return result;
  endfunction

  function automatic void model_reset();
    model_enable = 1'b0;
    for (int t = 0; t < 64; t++) begin
      model_table[t] = '0;
    end
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        model_raw[s][w] = '0;
      end
    end
    outstanding.delete();
    answers.delete();
    answer_epochs.delete();
    code_writes.delete();
    raw_writes.delete();
    raw_reads.delete();
  endfunction

  function automatic void accept(input logic [127:0] header);
    message_t entry;
    logic [8:0] pc;
    accepted++;
    last_accept_edge = core_edge + 1;
    arrival_sequence++;
    if (header[127:122] == TYPE_CONFIG) begin
      model_epoch += 2;
      case (header[121:118])
        CONFIG_CONTROL: model_enable = header[0];
        CONFIG_CODE_LOW: model_staged = header[63:0];
        CONFIG_CODE_HIGH: code_writes.push_back({header[72:64], header[63:0], model_staged});
        CONFIG_DISPATCH: model_table[header[69:64]] = {header[16], header[8:0]};
        CONFIG_ENTRY_WRITE: begin
          model_raw[header[79:72]][header[65:64]] = header[63:0];
          raw_writes.push_back({header[79:72], header[65:64], header[63:0]});
        end
        CONFIG_ENTRY_READ: begin
          logic [127:0] answer;
          answer = '0;
          answer[127:122] = TYPE_RAW_ENTRY;
          answer[79:72] = header[79:72];
          answer[65:64] = header[65:64];
          answer[63:0] = model_raw[header[79:72]][header[65:64]];
          answers.push_back(answer);
          answer_epochs.push_back(model_epoch - 1);
          raw_reads.push_back({header[79:72], header[65:64]});
        end
        default: begin
        end
      endcase
    end else begin
      pc = model_table[header[127:122]][9] ? model_table[header[127:122]][8:0] : 9'd0;
      entry.order = arrival_sequence;
      entry.epoch = model_epoch;
      entry.set = header[15:8];
      entry.refused = ~model_enable;
      entry.expected = model_enable ? handler_output(header, pc) : refused_header(header);
      if (outstanding.exists(int'(header[111:96]))) begin
        fail("transaction identifier reused while outstanding");
      end
      outstanding[int'(header[111:96])] = entry;
    end
  endfunction

  // INBOUND DRIVER AND OUTBOUND MONITOR
  logic [127:0] send_queue [$];
  int           ready_mode;                  // 0 always, 1 never, 2 random
  int           core_edge;
  int           core_fall_edge;
  int           core_rise_edge;
  int           last_epoch;
  int           last_refused;
  int           last_by_set [256];
  int           outputs;
  logic         previous_in_ready;
  logic         previous_in_transfer;
  logic         previous_out_valid;
  logic         previous_out_ready;
  logic [127:0] previous_out_header;
  int           push_run;
  int           longest_push_run;
  int           grant_run;
  int           longest_grant_run;
  int           out_run;
  int           longest_out_run;
  int           last_raw_read_cycle;
  int           answer_delay;

  always @(posedge core_clk) begin
    core_edge++;
  end

  function automatic logic in_core_reset();
    return core_edge >= core_fall_edge + 2 && core_edge < core_rise_edge + 4;
  endfunction

  function automatic void score_output(input logic [127:0] header);
    int id;
    outputs++;
    if (header[127:122] == TYPE_RAW_ENTRY) begin
      if (answers.size() == 0) begin
        fail("raw-entry header without a pending entry read");
        return;
      end
      if (header !== answers[0]) begin
        fail($sformatf("raw-entry header %h, expected %h", header, answers[0]));
      end
      if (answer_epochs[0] < last_epoch) begin
        fail("raw-entry header overtaken by a younger header");
      end
      last_epoch = answer_epochs[0];
      void'(answers.pop_front());
      void'(answer_epochs.pop_front());
      return;
    end
    id = int'(header[111:96]);
    if (!outstanding.exists(id)) begin
      fail($sformatf("unexpected outbound header %h", header));
      return;
    end
    if (header !== outstanding[id].expected) begin
      fail($sformatf("outbound header %h, expected %h", header, outstanding[id].expected));
    end
    if (outstanding[id].epoch < last_epoch) begin
      fail($sformatf("header of transaction %0d passed a configuration packet", id));
    end
    last_epoch = outstanding[id].epoch;
    if (outstanding[id].refused) begin
      if (outstanding[id].order < last_refused) begin
        fail("refused headers out of arrival order");
      end
      last_refused = outstanding[id].order;
    end else begin
      if (outstanding[id].order < last_by_set[outstanding[id].set]) begin
        fail($sformatf("headers of set %0d out of arrival order", outstanding[id].set));
      end
      last_by_set[outstanding[id].set] = outstanding[id].order;
    end
    outstanding.delete(id);
  endfunction

  always @(negedge core_clk) begin : ports
    logic transfer;

    // RESET WINDOW
    if (core_edge == core_fall_edge + 2) begin
      model_reset();
      last_epoch = 0;
      last_refused = 0;
      for (int s = 0; s < 256; s++) begin
        last_by_set[s] = 0;
      end
    end
    if (in_core_reset() && (in_ready || out_valid)) begin
      fail("in_ready or out_valid high in core reset");
    end
    if (core_edge == core_rise_edge + 3 && in_ready) begin
      fail("in_ready high before the 4th edge after release");
    end
    if (core_edge == core_rise_edge + 4 && !in_ready) begin
      fail("in_ready low after the 4th edge after release");
    end

    // HANDSHAKE RULES
    if (!in_core_reset() && core_edge > core_fall_edge + 1 && previous_in_ready && !previous_in_transfer
        && !in_ready) begin
      fail("in_ready fell without a transfer");
    end
    if (!in_core_reset() && core_edge > core_fall_edge + 1 && previous_out_valid && !previous_out_ready
        && (!out_valid || out_header !== previous_out_header)) begin
      fail("out_valid or out_header changed before the transfer");
    end

    // OUTBOUND
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = 1'b0;
      default: out_ready = 1'($urandom_range(0, 1));
    endcase
    if (out_valid && out_ready) begin
      score_output(out_header);
    end
    out_run = (out_valid && out_ready) ? out_run + 1 : 0;
    if (out_run > longest_out_run) begin
      longest_out_run = out_run;
    end
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_header = out_header;

    // INBOUND
    if (send_queue.size() != 0) begin
      in_valid = 1'b1;
      in_header = send_queue[0];
    end else begin
      in_valid = 1'b0;
      in_header = {4{$urandom()}};
    end
    transfer = in_valid && in_ready;
    if (transfer) begin
      accept(send_queue.pop_front());
    end
    previous_in_ready = in_ready;
    previous_in_transfer = transfer;

    // SRAM ENABLES WHEN IDLE
    if (core_rst_sync_n && !queue_valid && !transfer && dispatch_idle && egress_empty && pipeline_empty
        && (&context_idle) && ((|inq_sram_enable) || (|egress_sram_enable))) begin
      fail("queue macro enabled in an idle cycle");
    end

    // RATE COUNTERS
    push_run = dispatch_push ? push_run + 1 : 0;
    if (push_run > longest_push_run) begin
      longest_push_run = push_run;
    end
    grant_run = dispatch_valid ? grant_run + 1 : 0;
    if (grant_run > longest_grant_run) begin
      longest_grant_run = grant_run;
    end
    if (raw_read) begin
      last_raw_read_cycle = core_edge;
    end
    if (dispatch_push && dispatch_push_header[127:122] == TYPE_RAW_ENTRY) begin
      answer_delay = core_edge - last_raw_read_cycle;
    end
  end

  // EXECUTION PIPELINE STAND-IN
  // Each context issues at most every fourth cycle, one instruction per cycle overall, and
  // only with an egress entry free for every instruction in S1 to S4. The last instruction
  // of a handler pushes one header in S4.
  logic [127:0] context_header [CONTEXTS];
  logic [8:0]   context_pc [CONTEXTS];
  int           context_left [CONTEXTS];
  int           context_wait [CONTEXTS];
  logic [4:1]   stage_valid;
  logic [4:1]   stage_end;
  int           stage_context [4:1];
  int           stage_epoch [4:1];
  logic [127:0] stage_header [4:1];
  int           round_robin;
  logic         stall;

  assign pipeline_empty = ~(|stage_valid);
  assign push_valid = stage_valid[4] & stage_end[4];
  assign push_header = stage_header[4];

  always @(posedge core_clk) begin : pipeline_stand_in
    int in_flight;
    int chosen;
    int granted_epoch;
    int granted;
    granted = int'(dispatch_context);
    if (!core_rst_sync_n) begin
      context_idle <= '1;
      stage_valid <= '0;
      stage_end <= '0;
      round_robin = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        context_left[c] = 0;
        context_wait[c] = 0;
      end
    end else begin
      // grant checks
      if (dispatch_valid) begin
        if (!context_idle[granted]) begin
          fail("grant to a busy context");
        end
        for (int c = 0; c < granted; c++) begin
          if (context_idle[c]) begin
            fail("grant passed over a lower idle context");
          end
        end
        if (!outstanding.exists(int'(dispatch_header[111:96]))) begin
          fail($sformatf("grant of unknown header %h", dispatch_header));
          granted_epoch = 0;
        end else begin
          granted_epoch = outstanding[int'(dispatch_header[111:96])].epoch;
          if (outstanding[int'(dispatch_header[111:96])].refused) begin
            fail("grant while the enable bit is clear");
          end
        end
        for (int c = 0; c < CONTEXTS; c++) begin
          if (!context_idle[c] && context_header[c][15:8] == dispatch_header[15:8]) begin
            fail($sformatf("grant of set %0d held by context %0d", dispatch_header[15:8], c));
          end
          if (!context_idle[c] && grant_epoch[c] != granted_epoch) begin
            fail("grant across a configuration packet");
          end
        end
        for (int s = 1; s <= 4; s++) begin
          if (stage_valid[s] && stage_epoch[s] != granted_epoch) begin
            fail("grant with an older epoch still in the pipeline");
          end
        end
      end

      // issue
      in_flight = 0;
      for (int s = 1; s <= 4; s++) begin
        in_flight += int'(stage_valid[s]);
      end
      chosen = -1;
      if (!stall && int'(egress_free) > in_flight) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          int c;
          c = (round_robin + k) % CONTEXTS;
          if (chosen < 0 && !context_idle[c] && context_left[c] > 0 && context_wait[c] == 0) begin
            chosen = c;
          end
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_wait[c] > 0) begin
          context_wait[c]--;
        end
      end

      // S1 end of handler
      if (stage_valid[1] && stage_end[1]) begin
        context_idle[stage_context[1]] <= 1'b1;
      end

      // stages
      for (int s = 4; s >= 2; s--) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_end[s] <= stage_end[s - 1];
        stage_context[s] <= stage_context[s - 1];
        stage_epoch[s] <= stage_epoch[s - 1];
        stage_header[s] <= stage_header[s - 1];
      end
      stage_valid[1] <= (chosen >= 0);
      if (chosen >= 0) begin
        stage_end[1] <= (context_left[chosen] == 1);
        stage_context[1] <= chosen;
        stage_epoch[1] <= grant_epoch[chosen];
        stage_header[1] <= handler_output(context_header[chosen], context_pc[chosen]);
        context_left[chosen]--;
        context_wait[chosen] = 3;
        round_robin = (chosen + 1) % CONTEXTS;
      end

      // grant
      if (dispatch_valid) begin
        context_idle[granted] <= 1'b0;
        context_header[granted] <= dispatch_header;
        context_pc[granted] <= dispatch_pc;
        context_left[granted] = int'(dispatch_header[95:93]) + 1;
        context_wait[granted] = 0;
        grant_epoch[granted] = granted_epoch;
      end
    end
  end

  // DIRECTORY STAND-IN
  int           sweep_count;
  int           pending_timer;
  logic         hold_pending;
  logic         raw_lookup;
  logic [9:0]   raw_address;
  logic [63:0]  directory_raw [256][4];
  int           code_write_count;

  always @(posedge core_clk) begin : directory_stand_in
    logic quiescent;
    quiescent = pipeline_empty && (&context_idle) && pending_empty && sweep_done;
    if (!core_rst_sync_n) begin
      sweep_count = 0;
      sweep_done <= 1'b0;
      pending_timer = 0;
      pending_empty <= 1'b1;
      raw_lookup <= 1'b0;
      raw_read_valid <= 1'b0;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          directory_raw[s][w] = '0;
        end
      end
    end else begin
      if (sweep_count < 256) begin
        sweep_count++;
      end
      sweep_done <= (sweep_count == 256);
      if (push_valid) begin
        pending_timer = 3;
      end else if (pending_timer > 0) begin
        pending_timer--;
      end
      pending_empty <= (pending_timer == 0) && !hold_pending;

      if ((code_write || raw_write || raw_read) && !quiescent) begin
        fail("configuration strobe while the engine is not quiescent");
      end
      if (code_write) begin
        code_write_count++;
        if (code_writes.size() == 0 || {code_address, code_data} !== code_writes[0]) begin
          fail($sformatf("code write %h %h not expected", code_address, code_data));
        end else begin
          void'(code_writes.pop_front());
        end
      end
      if (raw_write) begin
        if (raw_writes.size() == 0 || {raw_set, raw_way, raw_data} !== raw_writes[0]) begin
          fail("raw write not expected");
        end else begin
          void'(raw_writes.pop_front());
        end
        directory_raw[raw_set][raw_way] = raw_data;
      end
      if (raw_read) begin
        if (raw_reads.size() == 0 || {raw_set, raw_way} !== raw_reads[0]) begin
          fail("raw read not expected");
        end else begin
          void'(raw_reads.pop_front());
        end
      end
      raw_lookup <= raw_read;
      raw_address <= {raw_set, raw_way};
      raw_read_valid <= raw_lookup;
      raw_read_data <= directory_raw[raw_address[9:2]][raw_address[1:0]];
      if (dispatch_push && push_valid) begin
        fail("dispatch push met an S4 push");
      end
    end
  end

  // RING DRIVER AND CHECKER
  // A word sampled at edge n leaves after edge n + 1. Sideband bits sampled from the 2nd
  // edge after the reset pin falls to the 4th after it rises are dropped.
  logic [527:0] ring_history [int];
  int           fabric_edge;
  int           fabric_fall_edge;
  int           fabric_rise_edge;
  int           ring_checked;
  int           ring_sideband_zeroed;

  always @(posedge fabric_clk) begin
    fabric_edge++;
  end

  always @(negedge fabric_clk) begin : ring_check
    logic [527:0] expected;
    ring_history[fabric_edge] = ring_in;
    if (ring_history.exists(fabric_edge - 2)) begin
      ring_history.delete(fabric_edge - 2);
    end
    if (ring_history.exists(fabric_edge - 1) && fabric_edge > 8) begin
      expected = ring_history[fabric_edge - 1];
      if (fabric_edge - 1 >= fabric_fall_edge + 2 && fabric_edge - 1 <= fabric_rise_edge + 4) begin
        expected[527:512] = '0;
      end
      if (ring_out !== expected) begin
        fail($sformatf("ring_out after fabric edge %0d is wrong", fabric_edge));
      end
      ring_checked++;
      if (fabric_edge - 1 >= fabric_fall_edge + 2 && fabric_edge - 1 <= fabric_rise_edge + 4) begin
        ring_sideband_zeroed++;
      end
    end
    ring_in = {16'($urandom()), {16{$urandom()}}};
  end

  // STIMULUS HELPERS
  int next_id = 1;

  function automatic logic [127:0] message(input logic [5:0] kind, input logic [7:0] set, input int length);
    logic [127:0] header;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[127:122] = kind;
    header[111:96] = 16'(next_id);
    header[95:93] = 3'(length - 1);
    header[15:8] = set;
    next_id++;
    return header;
  endfunction

  function automatic logic [127:0] config_packet(input logic [3:0] operation, input logic [79:0] fields);
    logic [127:0] header;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[127:122] = TYPE_CONFIG;
    header[121:118] = operation;
    header[79:0] = fields;
    return header;
  endfunction

  function automatic logic [79:0] dispatch_fields(input logic [5:0] kind, input logic valid, input logic [8:0] start);
    logic [79:0] fields;
    fields = 80'({$urandom(), $urandom(), $urandom()});
    fields[69:64] = kind;
    fields[16] = valid;
    fields[8:0] = start;
    return fields;
  endfunction

  function automatic logic [79:0] entry_fields(input logic [7:0] set, input logic [1:0] way, input logic [63:0] data);
    logic [79:0] fields;
    fields = 80'({$urandom(), $urandom(), $urandom()});
    fields[79:72] = set;
    fields[65:64] = way;
    fields[63:0] = data;
    return fields;
  endfunction

  task automatic send(input logic [127:0] header);
    send_queue.push_back(header);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain(input string phase);
    int limit;
    limit = 0;
    while ((send_queue.size() != 0 || outstanding.size() != 0 || answers.size() != 0
            || !dispatch_idle || !egress_empty || queue_valid) && limit < 20000) begin
      @(posedge core_clk);
      limit++;
    end
    cycles(4);
    if (limit >= 20000) begin
      fail($sformatf("%s did not drain: %0d outstanding, %0d answers", phase, outstanding.size(), answers.size()));
    end
    if (!in_ready || queue_valid || !dispatch_idle || !egress_empty || egress_free != 8'd128) begin
      fail($sformatf("%s left the queues busy", phase));
    end
    if (code_writes.size() != 0 || raw_writes.size() != 0 || raw_reads.size() != 0) begin
      fail($sformatf("%s left configuration actions undone", phase));
    end
    $display("PHASE %s done at cycle %0d, %0d outputs so far", phase, core_edge, outputs);
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_edge = core_edge;
    core_rise_edge = 1 << 30;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_edge = core_edge;
  endtask

  task automatic fabric_reset_pulse(input int length);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_fall_edge = fabric_edge;
    fabric_rise_edge = 1 << 30;
    repeat (length) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_rise_edge = fabric_edge;
  endtask

  // TEST SEQUENCE
  initial begin
    int count;
    logic [127:0] header;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_fall_edge = -10;
    core_rise_edge = 1 << 30;
    fabric_fall_edge = -10;
    fabric_rise_edge = 1 << 30;
    core_edge = 0;
    fabric_edge = 0;
    ready_mode = 0;
    stall = 1'b0;
    hold_pending = 1'b0;
    in_valid = 1'b0;
    in_header = '0;
    out_ready = 1'b1;
    ring_in = '0;
    model_epoch = 0;
    model_reset();
    for (int s = 0; s < 256; s++) begin
      last_by_set[s] = 0;
    end

    repeat (10) @(negedge core_clk);
    fabric_rst_n = 1'b1;
    fabric_rise_edge = fabric_edge;
    core_rst_n = 1'b1;
    core_rise_edge = core_edge;
    cycles(10);

    // Refusals and configuration in arrival order while the enable bit is clear. The
    // packets arrive during the sweep and must wait for it.
    send(message(6'd1, 8'd10, 1));
    send(config_packet(CONFIG_CODE_LOW, {16'h0, 64'h0123_4567_89ab_cdef}));
    send(message(6'd2, 8'd11, 1));
    send(config_packet(CONFIG_CODE_HIGH, {7'h0, 9'h105, 64'hfedc_ba98_7654_3210}));
    send(message(6'd3, 8'd12, 1));
    send(config_packet(CONFIG_DISPATCH, dispatch_fields(6'd1, 1'b1, 9'h040)));
    send(config_packet(CONFIG_DISPATCH, dispatch_fields(6'd2, 1'b1, 9'h080)));
    send(config_packet(CONFIG_DISPATCH, dispatch_fields(6'd3, 1'b0, 9'h011)));
    send(config_packet(CONFIG_ENTRY_WRITE, entry_fields(8'd9, 2'd2, 64'hdead_beef_0bad_f00d)));
    send(config_packet(CONFIG_ENTRY_READ, entry_fields(8'd9, 2'd2, 64'h0)));
    send(message(6'd4, 8'd13, 1));
    send(config_packet(4'd7, entry_fields(8'd1, 2'd1, 64'h1)));
    send(config_packet(CONFIG_ENTRY_READ, entry_fields(8'd3, 2'd0, 64'h0)));
    send(message(6'd5, 8'd14, 1));
    drain("disabled-order");
    if (code_write_count != 1) begin
      fail("code-high packet did not write the store once");
    end
    if (answer_delay != 3) begin
      fail($sformatf("raw-entry answer pushed %0d cycles after the read, expected 3", answer_delay));
    end

    // Back-to-back refusals need a window refill every cycle.
    longest_push_run = 0;
    for (int i = 0; i < 40; i++) begin
      send(message(6'd1, 8'(i), 1));
    end
    drain("refusal-rate");
    if (longest_push_run < 40) begin
      fail($sformatf("refusals ran %0d cycles back to back, expected 40", longest_push_run));
    end

    // Enable, then check the start addresses from the table.
    send(config_packet(CONFIG_CONTROL, 80'h1));
    for (int t = 1; t <= 4; t++) begin
      send(message(6'(t), 8'(20 + t), 2));
    end
    drain("enabled-table");

    // A waiting message of a set held by a running handler lets a younger one pass.
    send(message(6'd1, 8'd7, 8));
    send(message(6'd2, 8'd7, 1));
    send(message(6'd3, 8'd9, 1));
    drain("set-busy");

    // Barrier: the table write waits for both older handlers and the pending buffer,
    // and changes the start address of a message already in the window.
    send(message(6'd1, 8'd1, 6));
    send(message(6'd2, 8'd2, 6));
    send(config_packet(CONFIG_ENTRY_WRITE, entry_fields(8'd1, 2'd0, 64'h0000_0001_1000_0000)));
    send(config_packet(CONFIG_DISPATCH, dispatch_fields(6'd5, 1'b1, 9'h123)));
    send(message(6'd5, 8'd3, 1));
    send(message(6'd1, 8'd4, 1));
    drain("barrier");

    // A table write in the cycle that a header of its type arrives in the window.
    hold_pending = 1'b1;
    send(config_packet(CONFIG_DISPATCH, dispatch_fields(6'd6, 1'b1, 9'h0aa)));
    cycles(12);
    header = message(6'd6, 8'd5, 1);
    send(header);
    count = 0;
    while (!(queue_pop && count > 0) && count < 100) begin
      @(negedge core_clk);
      count++;
    end
    hold_pending = 1'b0;
    drain("table-forward");

    // Raw read answer ahead of a younger message with the engine enabled.
    send(config_packet(CONFIG_ENTRY_WRITE, entry_fields(8'd200, 2'd3, 64'h5555_aaaa_5555_aaaa)));
    send(config_packet(CONFIG_ENTRY_READ, entry_fields(8'd200, 2'd3, 64'h0)));
    send(message(6'd2, 8'd200, 1));
    drain("raw-read");

    // Full rate: short handlers to distinct sets, one grant per cycle.
    longest_grant_run = 0;
    longest_out_run = 0;
    for (int i = 0; i < 64; i++) begin
      send(message(6'd1, 8'(i), 1));
    end
    drain("full-rate");
    // A one-instruction handler holds its context for three cycles.
    if (CONTEXTS >= 3 && (longest_grant_run < 60 || longest_out_run < 60)) begin
      fail($sformatf("longest runs of grants %0d and outputs %0d, expected at least 60", longest_grant_run,
                     longest_out_run));
    end

    // Inbound queue full: contexts hold, the window and the queue fill.
    stall = 1'b1;
    count = 0;
    for (int i = 0; i < 160; i++) begin
      send(message(6'd1, 8'(i), 1));
    end
    cycles(400);
    if (accepted == 0) begin
      fail("nothing accepted");
    end
    count = 160 - send_queue.size();
    if (count != CONTEXTS + WINDOW + 128) begin
      fail($sformatf("%0d headers accepted into a stalled engine, expected %0d", count, CONTEXTS + WINDOW + 128));
    end
    if (in_ready) begin
      fail("in_ready high with the inbound queue full");
    end
    stall = 1'b0;
    drain("inbound-full");

    // Egress back-pressure: out_ready low for a long time, then random.
    ready_mode = 1;
    for (int i = 0; i < 300; i++) begin
      send(message(6'(1 + i % 2), 8'(i % 16), 2));
    end
    cycles(1500);
    if (egress_free != 8'd0 || !out_valid) begin
      fail($sformatf("egress not full under back-pressure, %0d free", egress_free));
    end
    if (in_ready) begin
      fail("in_ready high with every queue full");
    end
    longest_out_run = 0;
    ready_mode = 0;
    cycles(200);
    if (longest_out_run < 150) begin
      fail($sformatf("a full egress drained %0d headers back to back, expected at least 150", longest_out_run));
    end
    ready_mode = 2;
    drain("back-pressure");
    ready_mode = 0;

    // Refusals into a full egress: each refusal waits for a free entry.
    send(config_packet(CONFIG_CONTROL, 80'h0));
    ready_mode = 1;
    for (int i = 0; i < 150; i++) begin
      send(message(6'd2, 8'(i), 1));
    end
    cycles(400);
    if (egress_free != 8'd0) begin
      fail("refusals did not fill the egress");
    end
    ready_mode = 2;
    drain("refusal-back-pressure");
    ready_mode = 0;
    send(config_packet(CONFIG_CONTROL, 80'h1));
    drain("re-enable");

    // Fabric reset alone in mid-traffic, core keeps running.
    fork
      fabric_reset_pulse(8);
      begin
        for (int i = 0; i < 30; i++) begin
          send(message(6'(1 + i % 3), 8'(i % 5), 3));
        end
      end
    join
    drain("fabric-reset");
    fabric_reset_pulse(20);
    cycles(30);

    // Core reset in mid-traffic with headers waiting in both queues.
    ready_mode = 1;
    for (int i = 0; i < 60; i++) begin
      send(message(6'd1, 8'(i % 7), 2));
    end
    cycles(200);
    core_reset_pulse(8);
    send_queue.delete();
    ready_mode = 0;
    header = message(6'd1, 8'd3, 1);
    send(header);
    cycles(8);
    if (last_accept_edge != core_rise_edge + 5) begin
      fail($sformatf("header offered at release taken at edge %0d after release, expected 5",
                     last_accept_edge - core_rise_edge));
    end
    drain("core-reset");
    send(config_packet(CONFIG_CONTROL, 80'h1));
    send(message(6'd1, 8'd3, 1));
    drain("after-reset");

    // Both resets together.
    fork
      core_reset_pulse(8);
      fabric_reset_pulse(10);
    join
    cycles(300);
    send(message(6'd2, 8'd1, 1));
    drain("both-resets");

    if (ring_checked < 1000 || ring_sideband_zeroed < 3 * 12) begin
      fail($sformatf("ring checked only %0d words, %0d in reset", ring_checked, ring_sideband_zeroed));
    end
    $display("FIGURE outputs %0d", outputs);
    $display("FIGURE longest_grant_run %0d", longest_grant_run);
    $display("FIGURE longest_refusal_run %0d", longest_push_run);
    $display("FIGURE longest_output_run %0d", longest_out_run);
    $display("FIGURE raw_answer_delay %0d", answer_delay);
    $display("FIGURE ring_words %0d", ring_checked);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
