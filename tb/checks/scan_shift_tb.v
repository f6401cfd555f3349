`timescale 1ns/1ps
module scan_shift_tb;
  localparam CORE_CHAINS = 14;
  localparam real CORE_PERIOD = 10.0;
  // The fabric clock shifts at another rate, so a flop on the wrong clock breaks its chain.
  localparam real FABRIC_PERIOD = 13.0;
  localparam real FABRIC_PHASE = 3.0;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_header;
  wire [527:0] ring_out;

  ppe dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_header(128'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_header(out_header),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .ring_in(528'b0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  integer cycles = 0;
  integer seed = 1;
  integer core_edges = 0;
  integer fabric_edges = 0;
  integer chain;

  // CLOCKS
  // Each clock stops low after its last shift edge.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      if (core_clk || core_edges < cycles)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (fabric_clk || fabric_edges < cycles)
        fabric_clk = ~fabric_clk;
    end
  end

  // SHIFT
  // Each chain's input changes at the falling edge of its clock, where its output is also read,
  // so both are settled at the rising edge that shifts.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (chain = 0; chain < 16; chain = chain + 1)
      scan_in[chain] = $random(seed);
    $display("core 1 in %b", scan_in[CORE_CHAINS-1:0]);
    $display("fabric 1 in %b", scan_in[15:CORE_CHAINS]);
  end

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge fabric_clk)
    fabric_edges = fabric_edges + 1;

  always @(negedge core_clk) begin
    $display("core %0d out %b", core_edges, scan_out[CORE_CHAINS-1:0]);
    for (chain = 0; chain < CORE_CHAINS; chain = chain + 1)
      scan_in[chain] = $random(seed);
    $display("core %0d in %b", core_edges + 1, scan_in[CORE_CHAINS-1:0]);
    finish_when_done();
  end

  always @(negedge fabric_clk) begin
    $display("fabric %0d out %b", fabric_edges, scan_out[15:CORE_CHAINS]);
    for (chain = CORE_CHAINS; chain < 16; chain = chain + 1)
      scan_in[chain] = $random(seed);
    $display("fabric %0d in %b", fabric_edges + 1, scan_in[15:CORE_CHAINS]);
    finish_when_done();
  end

  task finish_when_done;
    if (fabric_edges >= cycles && core_edges >= cycles) begin
      $display("SHIFT DONE %0d core and %0d fabric edges", core_edges, fabric_edges);
      $finish;
    end
  endtask
endmodule
