module ppe_whitebox_tb;
  import ppe_pkg::*;

  ppe_tb bench ();

  // The monitors are bound to the macro and gate cells, which keep their module names in the RTL and in a
  // flattened netlist alike, while the wrappers around them do not.
  bind fakeram_256x64 ppe_way_monitor way_monitor (.enable(ce_in), .write(we_in), .set(addr_in), .data(wd_in));
  bind ICGx1_ASAP7_75t_R ppe_gate_monitor gate_monitor (.clock(CLK), .enable(ENA));

  localparam int WAYS = 4;

  function automatic void fail(string what);
    bench.fail(what);
  endfunction

  // CORE RESET AS THE DOMAIN SEES IT
  // In reset from the 2nd edge after core_rst_n falls up to the 4th edge after it rises, judged for the
  // cycle that ends at each edge. In test mode the pin acts directly.
  int fall_edges = 0;
  int rise_edges = 0;
  bit pin_before = 1'b1;
  bit core_in_reset = 1'b0;
  int core_reset_cycles = 0;

  always @(posedge bench.core_clk) begin
    bit pin;
    pin = bench.core_rst_n;
    if (pin != pin_before) begin
      if (!pin) begin
        fall_edges = 1;
        rise_edges = 0;
      end else begin
        rise_edges = 1;
      end
    end else begin
      if (fall_edges > 0)
        fall_edges++;
      if (pin && rise_edges > 0)
        rise_edges++;
    end
    pin_before = pin;
    core_in_reset = bench.test_mode ? !pin : fall_edges >= 3 && (!pin || rise_edges <= 4);
    if (core_in_reset)
      core_reset_cycles++;
  end

  // CLOCK GATES
  int gates = 0;
  int gates_judged = 0;                            // gate-cycles checked in reset

  function automatic void add_gate();
    gates++;
  endfunction

  function automatic void gate_judged();
    gates_judged++;
  endfunction

  // DIRECTORY WAYS
  typedef struct {
    bit write;
    logic [7:0] set;
    logic [1:0] way;
    logic [63:0] data;
  } raw_access_t;

  raw_access_t raw_queue [$];                      // raw entry packets taken and not yet seen at the ways
  int way_path_count [WAYS];
  bit way_enable [WAYS];
  bit way_write [WAYS];
  logic [7:0] way_set [WAYS];
  logic [63:0] way_data [WAYS];
  int raw_reads_seen = 0;
  int raw_writes_seen = 0;
  int lookups_seen = 0;
  int sweep_writes_seen = 0;

  // The way is taken from the generate index in the macro's instance name.
  function automatic int add_way(string path);
    int way = -1;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_way[" && path[i + 7] == "]")
        way = path[i + 6] - "0";
    if (way < 0 || way >= WAYS) begin
      fail($sformatf("the directory way of macro %s cannot be told from its name", path));
      return -1;
    end
    way_path_count[way]++;
    return way;
  endfunction

  function automatic void record_way(int way, bit enable, bit write, logic [7:0] set, logic [63:0] data);
    if (way < 0)
      return;
    way_enable[way] = enable;
    way_write[way] = enable && write;
    way_set[way] = set;
    way_data[way] = data;
  endfunction

  function automatic string describe_ways();
    string text = "";
    string role;
    for (int w = 0; w < WAYS; w++) begin
      role = !way_enable[w] ? "off" : way_write[w] ? "write" : "read";
      text = {text, $sformatf(" way %0d %s at set %0d;", w, role, way_set[w])};
    end
    return text;
  endfunction

  // Raw entry packets are taken from the inbound port, in the order in which they will act.
  always @(posedge bench.core_clk) begin
    raw_access_t access;
    if (bench.in_valid && bench.in_ready && bench.in_header[TYPE_MSB:TYPE_LSB] == TYPE_CONFIG
        && bench.in_header[CONFIG_OP_MSB:CONFIG_OP_LSB] inside {CONFIG_ENTRY_WRITE, CONFIG_ENTRY_READ}) begin
      access.write = bench.in_header[CONFIG_OP_MSB:CONFIG_OP_LSB] == CONFIG_ENTRY_WRITE;
      access.set = bench.in_header[CONFIG_SET_LSB +: 8];
      access.way = bench.in_header[CONFIG_WAY_LSB +: 2];
      access.data = bench.in_header[63:0];
      raw_queue.push_back(access);
    end
  end

  // The ways' pins of the cycle that ended at the rising edge are judged at the falling edge after it.
  // Every cycle enables no way, all four ways for a lookup read or a sweep write of one set, or one way for
  // a raw entry access or a pending-buffer drain. A one-way read can only be a raw entry read.
  always @(negedge bench.core_clk) begin
    int enabled;
    int writes;
    int only;
    bit same_set;
    enabled = 0;
    writes = 0;
    only = -1;
    same_set = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      enabled += way_enable[w];
      writes += way_write[w];
      if (way_enable[w])
        only = w;
      if (way_enable[w] && way_enable[0] && way_set[w] != way_set[0])
        same_set = 1'b0;
    end

    if (enabled == WAYS) begin
      if (!same_set || (writes != 0 && writes != WAYS))
        fail($sformatf("all four directory ways enabled but not for one read or one write:%s", describe_ways()));
      else if (writes == WAYS && (way_data[0] != '0 || way_data[1] != '0 || way_data[2] != '0 || way_data[3] != '0))
        fail($sformatf("a four-way write of set %0d does not write zero", way_set[0]));
      else if (writes == WAYS)
        sweep_writes_seen++;
      else
        lookups_seen++;
    end else if (enabled == 1 && !way_write[only]) begin
      if (raw_queue.size() == 0)
        fail($sformatf("directory way %0d is read alone at set %0d with no raw entry read outstanding", only,
                       way_set[only]));
      else if (raw_queue[0].write || raw_queue[0].way != only || raw_queue[0].set != way_set[only])
        fail($sformatf("directory way %0d is read alone at set %0d, but the next raw entry packet is a %s of set %0d way %0d",
                       only, way_set[only], raw_queue[0].write ? "write" : "read", raw_queue[0].set,
                       raw_queue[0].way));
      else begin
        void'(raw_queue.pop_front());
        raw_reads_seen++;
      end
    end else if (enabled == 1) begin
      // A drain is a one-way write too, so only a write of the next raw packet's set, way and value is taken
      // as that packet.
      if (raw_queue.size() > 0 && raw_queue[0].write && raw_queue[0].way == only && raw_queue[0].set == way_set[only]
          && raw_queue[0].data == way_data[only]) begin
        void'(raw_queue.pop_front());
        raw_writes_seen++;
      end
    end else if (enabled != 0) begin
      fail($sformatf("%0d directory ways enabled in one cycle:%s", enabled, describe_ways()));
    end

    // Packets still in the engine are lost once the domain is in reset.
    if (core_in_reset)
      raw_queue.delete();
  end

  // END OF RUN
  // The bench prints its verdict before these, so a failure here is printed after it.
  final begin
    string problems [$];
    if (gates == 0)
      problems.push_back("no clock gate was found to monitor");
    if (gates_judged == 0)
      problems.push_back("no clock gate was seen in a core reset cycle");
    for (int w = 0; w < WAYS; w++)
      if (way_path_count[w] != 1)
        problems.push_back($sformatf("%0d macros found for directory way %0d", way_path_count[w], w));
    if (lookups_seen == 0)
      problems.push_back("no directory lookup was seen at the ways");
    if (sweep_writes_seen == 0)
      problems.push_back("no sweep write was seen at the ways");
    if (raw_queue.size() > 0)
      problems.push_back($sformatf("%0d raw entry packets never reached the ways, the first a %s of set %0d way %0d",
                                   raw_queue.size(), raw_queue[0].write ? "write" : "read", raw_queue[0].set,
                                   raw_queue[0].way));
    // +whitebox_summary prints the counts after the verdict, which a sign-off run would not accept.
    if (problems.size() > 0 || $test$plusargs("whitebox_summary"))
      $display("WHITEBOX gates=%0d gate_reset_cycles=%0d core_reset_cycles=%0d lookups=%0d sweep_writes=%0d raw_reads=%0d raw_writes=%0d",
             gates, gates_judged, core_reset_cycles, lookups_seen, sweep_writes_seen, raw_reads_seen,
             raw_writes_seen);
    foreach (problems[i])
      $display("FAIL %s", problems[i]);
    if (problems.size() > 0) begin
      $display("BENCH FAIL");
      $error("%0d white-box checks failed", problems.size());
    end
  end

endmodule

// One macro of a directory way, which it takes from its instance name.
module ppe_way_monitor (
  input logic        enable,
  input logic        write,
  input logic [7:0]  set,
  input logic [63:0] data
);

  int way = -1;

  initial
    way = ppe_whitebox_tb.add_way($sformatf("%m"));

  always @(posedge ppe_whitebox_tb.bench.core_clk)
    ppe_whitebox_tb.record_way(way, enable === 1'b1, write === 1'b1, set, data);

endmodule

// One clock gate. While the core domain is in reset every gate must be open, so that the synchronous reset
// reaches the flops behind it.
module ppe_gate_monitor (
  input logic clock,
  input logic enable
);

  string name;
  bit enable_at_edge;
  int foreign_edges = 0;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 14);
    ppe_whitebox_tb.add_gate();
  end

  always @(posedge ppe_whitebox_tb.bench.core_clk)
    enable_at_edge = enable === 1'b1;

  // Every gate is on core_clk, so its clock rises only with it.
  always @(posedge clock)
    if ($realtime > 0 && ppe_whitebox_tb.bench.core_clk !== 1'b1)
      foreign_edges++;

  always @(negedge ppe_whitebox_tb.bench.core_clk)
    if (ppe_whitebox_tb.core_in_reset) begin
      ppe_whitebox_tb.gate_judged();
      if (!enable_at_edge)
        ppe_whitebox_tb.fail($sformatf("clock gate %s is closed in a core reset cycle", name));
    end

  final
    if (foreign_edges > 0) begin
      $display("FAIL clock gate %s has %0d clock edges off core_clk, so its reset domain is unknown", name,
               foreign_edges);
      $display("BENCH FAIL");
      $error("clock gate off core_clk");
    end

endmodule
