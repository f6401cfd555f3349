// Planet-PPE coherence protocol engine with its ring segment.
module ppe
  import ppe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_header,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_header,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  ppe_reset_sync core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  ppe_reset_sync fabric_reset (
    .clk(fabric_clk),
    .rst_pin_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n(fabric_rst_sync_n)
  );

  // SCAN
  // The chains are stitched at scan insertion, so the RTL leaves the inputs open.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // INBOUND QUEUE
  logic         queue_valid;
  logic         queue_pop;
  logic [127:0] queue_header;
  logic [1:0]   inq_sram_enable;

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

  // DISPATCH
  logic                dispatch_valid;
  logic [2:0]          dispatch_context;
  logic [127:0]        dispatch_header;
  logic [8:0]          dispatch_pc;
  logic                window_ahead;
  logic                grant_ahead;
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
    .window_ahead(window_ahead),
    .grant_ahead(grant_ahead),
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

  // EXECUTION PIPELINE
  logic         push_valid;
  logic [127:0] push_header;
  logic         dir_read;
  logic [7:0]   dir_read_set;
  logic [27:0]  dir_read_tag;
  logic         dir_result_valid;
  logic         result_ahead;
  logic [63:0]  dir_result_entry;
  logic [63:0]  dir_result_status;
  logic         dir_write;
  logic [7:0]   dir_write_set;
  logic [1:0]   dir_write_way;
  logic [56:0]  dir_write_data;
  logic [1:0]   code_sram_enable;

  ppe_execute execute (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_context(dispatch_context),
    .dispatch_header(dispatch_header),
    .dispatch_pc(dispatch_pc),
    .window_ahead(window_ahead),
    .grant_ahead(grant_ahead),
    .context_idle(context_idle),
    .pipeline_empty(pipeline_empty),
    .code_write(code_write),
    .code_address(code_address),
    .code_data(code_data),
    .sram_enable(code_sram_enable),
    .egress_free(egress_free),
    .push_valid(push_valid),
    .push_header(push_header),
    .dir_read(dir_read),
    .dir_read_set(dir_read_set),
    .dir_read_tag(dir_read_tag),
    .dir_result_valid(dir_result_valid),
    .result_ahead(result_ahead),
    .dir_result_entry(dir_result_entry),
    .dir_result_status(dir_result_status),
    .dir_write(dir_write),
    .dir_write_set(dir_write_set),
    .dir_write_way(dir_write_way),
    .dir_write_data(dir_write_data)
  );

  // DIRECTORY
  logic [3:0] directory_sram_enable;

  ppe_directory directory (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .dir_read(dir_read),
    .dir_read_set(dir_read_set),
    .dir_read_tag(dir_read_tag),
    .dir_result_valid(dir_result_valid),
    .result_ahead(result_ahead),
    .dir_result_entry(dir_result_entry),
    .dir_result_status(dir_result_status),
    .dir_write(dir_write),
    .dir_write_set(dir_write_set),
    .dir_write_way(dir_write_way),
    .dir_write_data(dir_write_data),
    .raw_write(raw_write),
    .raw_read(raw_read),
    .raw_set(raw_set),
    .raw_way(raw_way),
    .raw_data(raw_data),
    .raw_read_valid(raw_read_valid),
    .raw_read_data(raw_read_data),
    .pending_empty(pending_empty),
    .sweep_done(sweep_done),
    .sram_enable(directory_sram_enable)
  );

  // EGRESS
  logic       egress_empty;
  logic [1:0] egress_sram_enable;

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

  // RING SEGMENT
  ppe_ring ring (
    .fabric_clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // CHECKS
  // Checks start after the first reset, because the state before it is undefined. The flag feeds
  // only assertions, so synthesis drops it with them.
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      checking <= 1'b1;
    end
  end

  // A header written into the empty inbound queue counts as activity, since its
  // macro write belongs to that transfer.
  logic engine_idle;
  logic any_sram_enable;

  assign engine_idle = ~queue_valid & ~(in_valid & in_ready) & dispatch_idle & (&context_idle)
                     & pipeline_empty & pending_empty & sweep_done & egress_empty;
  assign any_sram_enable = (|inq_sram_enable) | (|code_sram_enable) | (|directory_sram_enable)
                         | (|egress_sram_enable);

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n && checking) begin
      assert (!(engine_idle && any_sram_enable));
      assert (!(dispatch_push && push_valid));
    end
  end

endmodule
