module ppe_lockstep_tb;
  import ppe_pkg::*;
  import ppe_tb_pkg::*;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_header = '0;
  logic out_ready = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [527:0] ring_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  typedef struct packed {
    logic         in_ready;
    logic         out_valid;
    logic [127:0] out_header;
    logic [15:0]  scan_out;
  } core_ports_t;

  core_ports_t design_core;
  core_ports_t reference_core;
  logic [527:0] design_ring;
  logic [527:0] reference_ring;

  ppe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(design_core.in_ready),
    .in_header(in_header),
    .out_valid(design_core.out_valid),
    .out_ready(out_ready),
    .out_header(design_core.out_header),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ring_in(ring_in),
    .ring_out(design_ring),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(design_core.scan_out)
  );

  reference reference_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(reference_core.in_ready),
    .in_header(in_header),
    .out_valid(reference_core.out_valid),
    .out_ready(out_ready),
    .out_header(reference_core.out_header),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ring_in(ring_in),
    .ring_out(reference_ring),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(reference_core.scan_out)
  );

  // CLOCKS
  // The fabric clock starts late by a fraction of a core cycle, so the two walk through every phase.
  initial forever #0.625 core_clk = ~core_clk;

  initial begin
    #0.4137;
    forever #0.5 fabric_clk = ~fabric_clk;
  end

  // RUN CONTROL
  longint cycle = 0;
  longint cycles_wanted = 1000000;
  int seed = 1;
  longint in_transfers = 0;
  longint out_transfers = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int configurations = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  function automatic void finish(bit failed);
    $display("LOCKSTEP cycles=%0d in=%0d out=%0d core_resets=%0d fabric_resets=%0d configurations=%0d",
             cycle, in_transfers, out_transfers, core_resets, fabric_resets, configurations);
    if (!failed && out_transfers < cycles_wanted / 100) begin
      $display("FAIL only %0d outbound headers in %0d cycles", out_transfers, cycle);
      failed = 1'b1;
    end
    if (failed)
      $display("LOCKSTEP FAIL");
    else
      $display("LOCKSTEP PASS");
    $finish;
  endfunction

  // COMPARISON
  // Both copies are sampled in the middle of each cycle, after the inputs have settled.
  always @(negedge core_clk) begin
    if (design_core !== reference_core) begin
      $display("FAIL core cycle %0d: in_ready %b/%b out_valid %b/%b scan_out %h/%h", cycle,
               design_core.in_ready, reference_core.in_ready, design_core.out_valid, reference_core.out_valid,
               design_core.scan_out, reference_core.scan_out);
      $display("FAIL out_header %h, reference %h", design_core.out_header, reference_core.out_header);
      finish(1'b1);
    end
  end

  always @(negedge fabric_clk) begin
    if (design_ring !== reference_ring) begin
      $display("FAIL core cycle %0d: ring_out differs in bits %h", cycle, design_ring ^ reference_ring);
      finish(1'b1);
    end
  end

  // PROGRAM
  logic [127:0] program_words [int];
  int entry_points [$];

  initial begin
    typical_program(program_words);
    test_program(program_words);
    entry_points = '{A_ERROR, A_SHARED, A_EXCLUSIVE, A_WRITEBACK, A_PROBE, A_SCRUB, A_COUNT, A_FILL, A_READER,
                     A_WHO, A_OPS, A_BRANCHES, A_WRAP, A_CONTEXT, A_RANDOM, A_RANDOM + 32, A_RANDOM + 64};
  end

  // STIMULUS
  logic [127:0] send_queue [$];
  int offer_percent = 50;
  int ready_percent = 100;
  int config_percent = 1;
  int hot_sets = 256;
  bit holding = 1'b0;

  function automatic logic [127:0] random_header();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void queue_configuration();
    foreach (program_words[address]) begin
      logic [127:0] low = config_packet(CONFIG_CODE_LOW);
      logic [127:0] high = config_packet(CONFIG_CODE_HIGH);
      low[63:0] = program_words[address][63:0];
      high[63:0] = program_words[address][127:64];
      high[CONFIG_CODE_ADDRESS_LSB +: 9] = address[8:0];
      send_queue.push_back(low);
      send_queue.push_back(high);
    end
    for (int kind = 0; kind < 40; kind++)
      if ($urandom_range(0, 3) != 0)
        send_queue.push_back(dispatch_packet(kind));
    send_queue.push_back(control_packet(1'b1));
    configurations++;
  endfunction

  function automatic logic [127:0] dispatch_packet(int kind);
    logic [127:0] h = config_packet(CONFIG_DISPATCH);
    h[CONFIG_TYPE_LSB +: 6] = kind[5:0];
    h[CONFIG_VALID_BIT] = ($urandom_range(0, 7) != 0);
    h[8:0] = 9'(entry_points[$urandom_range(0, entry_points.size() - 1)]);
    return h;
  endfunction

  function automatic logic [127:0] control_packet(bit enable);
    logic [127:0] h = config_packet(CONFIG_CONTROL);
    h[0] = enable;
    return h;
  endfunction

  // Messages use the handlers' types most of the time, any type otherwise, and a few hot sets in
  // some phases so that messages meet on one set.
  function automatic logic [127:0] next_message();
    int kind;
    int pick = $urandom_range(0, 99);
    logic [127:0] h;
    if (pick < 70)
      kind = $urandom_range(M_READ_SHARED, M_READER);
    else if (pick < 85)
      kind = $urandom_range(M_OPS, M_RANDOM + 2);
    else
      kind = $urandom_range(0, 63);
    if (kind == TYPE_CONFIG)
      kind = M_WHO;
    h = message(kind, $urandom_range(0, 23), $urandom_range(0, hot_sets - 1), 28'h1234560 + $urandom_range(0, 5),
                $urandom, {$urandom, $urandom});
    return h;
  endfunction

  function automatic logic [127:0] next_config();
    logic [127:0] h;
    logic [127:0] word;
    int address;
    case ($urandom_range(0, 9))
      // A message of the type just written often follows, to meet the write in the window.
      0, 1, 2: begin
        int kind = $urandom_range(0, 62);
        send_queue.push_back(dispatch_packet(kind));
        return message(kind, $urandom_range(0, 23), $urandom_range(0, hot_sets - 1), 28'h1234560, $urandom,
                       {$urandom, $urandom});
      end
      3: return control_packet($urandom_range(0, 4) != 0);
      4, 5: begin
        h = config_packet(CONFIG_ENTRY_WRITE);
        h[CONFIG_SET_LSB +: 8] = 8'($urandom_range(0, hot_sets - 1));
        h[CONFIG_WAY_LSB +: 2] = 2'($urandom);
        h[63:0] = {$urandom, $urandom};
        return h;
      end
      6, 7: begin
        h = config_packet(CONFIG_ENTRY_READ);
        h[CONFIG_SET_LSB +: 8] = 8'($urandom_range(0, hot_sets - 1));
        h[CONFIG_WAY_LSB +: 2] = 2'($urandom);
        return h;
      end
      default: begin
        // A microinstruction is written again with its own value, in two packets.
        address = $urandom_range(0, 511);
        word = program_words.exists(address) ? program_words[address] : '0;
        h = config_packet(CONFIG_CODE_LOW);
        h[63:0] = word[63:0];
        send_queue.push_back(h);
        h = config_packet(CONFIG_CODE_HIGH);
        h[63:0] = word[127:64];
        h[CONFIG_CODE_ADDRESS_LSB +: 9] = address[8:0];
        return h;
      end
    endcase
  endfunction

  // Each phase draws its own offer rate, back-pressure, configuration rate and set spread.
  task automatic new_phase();
    int rates [6] = '{0, 3, 12, 25, 60, 100};
    int readiness [5] = '{100, 100, 90, 50, 5};
    offer_percent = rates[$urandom_range(0, 5)];
    ready_percent = readiness[$urandom_range(0, 4)];
    config_percent = ($urandom_range(0, 3) == 0) ? 5 : 0;
    hot_sets = ($urandom_range(0, 2) == 0) ? 4 : 256;
  endtask

  always @(posedge core_clk) begin
    bit taken;
    cycle++;
    taken = in_valid && design_core.in_ready;
    in_transfers += taken;
    if (design_core.out_valid && out_ready)
      out_transfers++;
    if (cycle >= cycles_wanted)
      finish(1'b0);
    #0.2;
    if (taken && holding) begin
      holding = 1'b0;
      void'(send_queue.pop_front());
    end
    if ($urandom_range(0, 2999) == 0)
      new_phase();
    if (send_queue.size() < 2)
      send_queue.push_back($urandom_range(0, 99) < config_percent ? next_config() : next_message());
    if (holding || $urandom_range(0, 99) < offer_percent) begin
      holding = 1'b1;
      in_valid = 1'b1;
      in_header = send_queue[0];
    end else begin
      in_valid = 1'b0;
      in_header = random_header();
    end
    out_ready = $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge fabric_clk) begin
    #0.1;
    ring_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  // RESETS
  // Core resets come at random in mid-traffic, alone or with a fabric reset, at a random point of the
  // cycle and at least eight cycles long. The engine is configured again after each.
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    #(length * 1.25);
    core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic fabric_reset(int length);
    fabric_rst_n = 1'b0;
    #(length * 1.0);
    fabric_rst_n = 1'b1;
    fabric_resets++;
  endtask

  initial begin
    #(20 * 1.25 + 0.3);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat ($urandom_range(0, 600)) @(posedge core_clk);
    send_queue.delete();
    queue_configuration();
    forever begin
      repeat ($urandom_range(2000, 120000)) @(posedge core_clk);
      #(0.05 + 1.1 * real'($urandom_range(0, 1000)) / 1000.0);
      case ($urandom_range(0, 3))
        0: fabric_reset($urandom_range(8, 20));
        1: fork
          core_reset($urandom_range(8, 20));
          fabric_reset($urandom_range(8, 20));
        join
        default: core_reset($urandom_range(8, 30));
      endcase
      repeat ($urandom_range(0, 300)) @(posedge core_clk);
      send_queue.delete();
      holding = 1'b0;
      queue_configuration();
    end
  end

endmodule
