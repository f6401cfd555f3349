// Pending-write buffer of the directory with merge, oldest-first drain and forwarding.
module ppe_pending_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [7:0]       write_set,
  input  logic [1:0]       write_way,
  input  logic [63:0]      write_entry,
  input  logic             drain,
  input  logic [7:0]       lookup_set,
  input  logic [27:0]      lookup_tag,
  output logic [7:0]       head_set,
  output logic [1:0]       head_way,
  output logic [63:0]      head_entry,
  output logic [3:0]       forward,
  output logic [3:0][63:0] forward_entry,
  output logic [3:0]       forward_valid,
  output logic [3:0]       forward_hit,
  output logic [ppe_pkg::PENDING_COUNT_BITS-1:0] count
);

  localparam int ENTRIES = ppe_pkg::PENDING_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = ppe_pkg::PENDING_COUNT_BITS;
  localparam int WAYS = ppe_pkg::WAYS;

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][7:0]  entry_set;
  logic [ENTRIES-1:0][1:0]  entry_way;
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [INDEX_BITS-1:0]    head;                  // oldest entry
  logic [INDEX_BITS-1:0]    tail;                  // next free entry

  logic [ENTRIES-1:0]       draining;
  logic [ENTRIES-1:0]       merging;
  logic [ENTRIES-1:0]       load;
  logic [ENTRIES-1:0]       entry_clock;
  logic                     merge;
  logic                     insert;

  // MERGE OR INSERT
  // An entry that drains in this cycle takes no merge, so the array write and the new data stay apart.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      draining[e] = drain & (head == INDEX_BITS'(e));
      merging[e] = write & valid[e] & (entry_set[e] == write_set) & (entry_way[e] == write_way) & ~draining[e];
    end
  end

  assign merge = |merging;
  assign insert = write & ~merge;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      load[e] = merging[e] | (insert & (tail == INDEX_BITS'(e)));
    end
  end

  // ENTRY STORAGE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ppe_clock_gate gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clock[e])
    );

    logic [7:0]  set_stored;
    logic [1:0]  way_stored;
    logic [63:0] data_stored;

    always_ff @(posedge entry_clock[e]) begin
      set_stored <= write_set;
      way_stored <= write_way;
      data_stored <= write_entry;
    end

    assign entry_set[e] = set_stored;
    assign entry_way[e] = way_stored;
    assign entry_data[e] = data_stored;
  end

  // ORDER AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~draining) | (load & {ENTRIES{insert}});
      head <= head + INDEX_BITS'(drain);
      tail <= tail + INDEX_BITS'(insert);
      count <= count + COUNT_BITS'(insert) - COUNT_BITS'(drain);
    end
  end

  // DRAIN PORT
  assign head_set = entry_set[head];
  assign head_way = entry_way[head];
  assign head_entry = entry_data[head];

  // FORWARDING
  // Merging keeps at most one valid entry per set and way, so each way takes an AND-OR of the
  // entries. State and tag are compared per entry, beside the set compare, to keep the data mux
  // off the hit path.
  logic [ENTRIES-1:0]           set_match;
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0]           entry_hit;
  logic [WAYS-1:0][ENTRIES-1:0] way_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_match[e] = valid[e] & (entry_set[e] == lookup_set);
      entry_valid[e] = |entry_data[e][ppe_pkg::E_STATE_LSB +: 4];
      entry_hit[e] = entry_valid[e] & (entry_data[e][27:0] == lookup_tag);
    end
    for (int w = 0; w < WAYS; w++) begin
      forward_entry[w] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        way_match[w][e] = set_match[e] & (entry_way[e] == 2'(w));
        forward_entry[w] = forward_entry[w] | ({64{way_match[w][e]}} & entry_data[e]);
      end
      forward[w] = |way_match[w];
      forward_valid[w] = |(way_match[w] & entry_valid);
      forward_hit[w] = |(way_match[w] & entry_hit);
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

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(write && count == COUNT_BITS'(ENTRIES)));
      assert (count < COUNT_BITS'(ENTRIES));
    end
  end

endmodule
