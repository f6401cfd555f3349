// Four-way sparse directory with SEC-DED, pending-write forwarding and the reset sweep.
module ppe_directory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dir_read,
  input  logic [7:0]  dir_read_set,
  input  logic [27:0] dir_read_tag,
  output logic        dir_result_valid,
  output logic        result_ahead,            // a result in the next cycle
  output logic [63:0] dir_result_entry,
  output logic [63:0] dir_result_status,

  input  logic        dir_write,
  input  logic [7:0]  dir_write_set,
  input  logic [1:0]  dir_write_way,
  input  logic [56:0] dir_write_data,

  input  logic        raw_write,
  input  logic        raw_read,
  input  logic [7:0]  raw_set,
  input  logic [1:0]  raw_way,
  input  logic [63:0] raw_data,
  output logic        raw_read_valid,
  output logic [63:0] raw_read_data,

  output logic        pending_empty,
  output logic        sweep_done,
  output logic [3:0]  sram_enable
);

  localparam int WAYS = ppe_pkg::WAYS;

  logic                  unit_enable;
  logic                  unit_clock;
  logic                  lookup_clock;
  logic                  result_clock;
  logic                  raw_clock;

  logic                  lookup_valid;            // S3 of a directory read
  logic [7:0]            lookup_set;
  logic [27:0]           lookup_tag;
  logic                  raw_lookup_valid;        // cycle after a raw read
  logic [1:0]            raw_lookup_way;

  logic [7:0]            sweep_set;
  logic                  sweep_write;
  logic                  raw_access;
  logic                  drain;

  logic [7:0]            head_set;
  logic [1:0]            head_way;
  logic [63:0]           head_entry;
  logic [63:0]           write_entry;
  logic [WAYS-1:0]       forward;
  logic [WAYS-1:0][63:0] forward_entry;
  logic [WAYS-1:0]       forward_valid;
  logic [WAYS-1:0]       forward_hit;

  logic [7:0]            way_address;
  logic [63:0]           way_write_data;
  logic [WAYS-1:0]       way_write;
  logic [WAYS-1:0][63:0] way_read_data;

  // UNIT CLOCK
  // The request inputs must come straight from flops of the units that drive them, because a gate
  // near the clock root leaves little of the cycle for its enable.
  assign unit_enable = dir_read
                     | dir_write
                     | raw_write
                     | raw_read
                     | lookup_valid
                     | raw_lookup_valid
                     | dir_result_valid
                     | raw_read_valid
                     | ~pending_empty
                     | ~sweep_done;

  ppe_clock_gate unit_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clock)
  );

  // RESET SWEEP
  // The sweep starts in the first cycle after reset releases and writes set 0 of all four ways.
  assign sweep_write = rst_n & ~sweep_done;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_set <= sweep_set + 8'd1;
      sweep_done <= (sweep_set == 8'hff);
    end
  end

  // PORT ARBITRATION
  assign raw_access = raw_write | raw_read;
  assign drain = ~pending_empty & ~dir_read & ~raw_access;

  always_comb begin
    if (sweep_write) begin
      way_address = sweep_set;
    end else if (dir_read) begin
      way_address = dir_read_set;
    end else if (raw_access) begin
      way_address = raw_set;
    end else begin
      way_address = head_set;
    end
  end

  always_comb begin
    if (sweep_write) begin
      way_write_data = '0;
    end else if (raw_write) begin
      way_write_data = raw_data;
    end else begin
      way_write_data = head_entry;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sram_enable[w] = sweep_write
                     | dir_read
                     | (raw_access & (raw_way == 2'(w)))
                     | (drain & (head_way == 2'(w)));
      way_write[w] = sweep_write
                   | (~dir_read & raw_write & (raw_way == 2'(w)))
                   | (drain & (head_way == 2'(w)));
    end
  end

  // WAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ppe_sram_256x64 way (
      .clk(unit_clock),
      .enable(sram_enable[w]),
      .write(way_write[w]),
      .address(way_address),
      .write_data(way_write_data),
      .read_data(way_read_data[w])
    );
  end

  // PENDING WRITES
  ppe_secded_encode write_encode (
    .data(dir_write_data),
    .codeword(write_entry)
  );

  logic [ppe_pkg::PENDING_COUNT_BITS-1:0] pending_count;

  ppe_pending_buffer pending (
    .clk(unit_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(dir_write),
    .write_set(dir_write_set),
    .write_way(dir_write_way),
    .write_entry(write_entry),
    .drain(drain),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .head_set(head_set),
    .head_way(head_way),
    .head_entry(head_entry),
    .forward(forward),
    .forward_entry(forward_entry),
    .forward_valid(forward_valid),
    .forward_hit(forward_hit),
    .count(pending_count)
  );

  assign pending_empty = (pending_count == '0);

  // S3 REGISTERS
  ppe_clock_gate lookup_gate (
    .clk(unit_clock),
    .rst_n(rst_n),
    .enable(dir_read),
    .scan_en(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_set <= dir_read_set;
    lookup_tag <= dir_read_tag;
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      raw_lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= dir_read;
      raw_lookup_valid <= raw_read;
    end
  end

  always_ff @(posedge unit_clock) begin
    raw_lookup_way <= raw_way;
  end

  // CHECK AND CORRECT
  logic [WAYS-1:0][56:0] corrected;
  logic [WAYS-1:0][5:0]  syndrome;
  logic [WAYS-1:0]       single_error;
  logic [WAYS-1:0]       double_error;
  logic [WAYS-1:0]       array_valid;
  logic [WAYS-1:0]       array_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_check
    ppe_secded_decode decode (
      .stored(way_read_data[w]),
      .corrected(corrected[w]),
      .syndrome(syndrome[w]),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );

    ppe_directory_match match (
      .stored(way_read_data[w][31:0]),
      .tag(lookup_tag),
      .syndrome(syndrome[w]),
      .parity(single_error[w]),
      .valid(array_valid[w]),
      .hit(array_hit[w])
    );
  end

  // FORWARD
  // Forwarded entries carry fresh check bits, and their state and tag compare come from flops,
  // so only the final way mux follows the array data. An entry from the array keeps its check
  // bits as stored, even where the error was in one of them.
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_single;
  logic [WAYS-1:0]       way_double;
  logic [WAYS-1:0][63:0] way_entry;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = forward[w] ? forward_valid[w] : array_valid[w];
      way_hit[w] = forward[w] ? forward_hit[w] : array_hit[w];
      way_single[w] = ~forward[w] & single_error[w];
      way_double[w] = ~forward[w] & double_error[w];
      way_entry[w] = forward[w] ? forward_entry[w] : {way_read_data[w][63:57], corrected[w]};
    end
  end

  // WAY SELECT
  // Lowest hit, else lowest invalid way, else the way named by tag bits [1:0].
  logic            hit_any;
  logic            free_any;
  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] select;
  logic [1:0]      selected_way;
  logic [63:0]     selected_entry;

  always_comb begin
    hit_any = 1'b0;
    free_any = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first_hit[w] = way_hit[w] & ~hit_any;
      first_free[w] = ~way_valid[w] & ~free_any;
      hit_any = hit_any | way_hit[w];
      free_any = free_any | ~way_valid[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (hit_any) begin
        select[w] = first_hit[w];
      end else if (free_any) begin
        select[w] = first_free[w];
      end else begin
        select[w] = (lookup_tag[1:0] == 2'(w));
      end
    end
  end

  assign selected_way = {select[3] | select[2], select[3] | select[1]};

  always_comb begin
    selected_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_entry = selected_entry | ({64{select[w]}} & way_entry[w]);
    end
  end

  // RESULT REGISTERS
  ppe_clock_gate result_gate (
    .clk(unit_clock),
    .rst_n(rst_n),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(result_clock)
  );

  logic [8:0] result_status;

  always_ff @(posedge result_clock) begin
    dir_result_entry <= selected_entry;
    result_status[ppe_pkg::S_HIT] <= hit_any;
    result_status[ppe_pkg::S_WAY_LSB +: 2] <= selected_way;
    result_status[ppe_pkg::S_CORRECTED] <= |way_single;
    result_status[ppe_pkg::S_UNCORRECTABLE] <= |way_double;
    result_status[ppe_pkg::S_VALID_LSB +: WAYS] <= way_valid;
  end

  assign dir_result_status = {55'd0, result_status};
  assign result_ahead = lookup_valid;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      dir_result_valid <= 1'b0;
      raw_read_valid <= 1'b0;
    end else begin
      dir_result_valid <= lookup_valid;
      raw_read_valid <= raw_lookup_valid;
    end
  end

  // RAW READ
  ppe_clock_gate raw_gate (
    .clk(unit_clock),
    .rst_n(rst_n),
    .enable(raw_lookup_valid),
    .scan_en(scan_en),
    .gated_clk(raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_read_data <= way_read_data[raw_lookup_way];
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

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(dir_read && (sweep_write || raw_access)));
      assert (!(raw_access && sweep_write));
      assert (!(raw_write && raw_read));
      assert (!(dir_write && lookup_valid && dir_write_set == lookup_set));
    end
  end

endmodule
