`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 1.0;
  localparam real FABRIC_PHASE = 0.4137;
  localparam real DRIVE_DELAY = 0.2;
  localparam integer RESET_CYCLES = 8;
  localparam integer CORE_FALL_EDGE = 4;            // core_rst_n falls after this edge
  localparam integer FABRIC_FALL_EDGE = 7;          // fabric_rst_n falls after this edge
  localparam integer QUIET_CYCLES = 20;             // out_ready low after release
  localparam integer HEADERS = 24;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg fabric_rst_n = 1'b1;
  reg in_valid = 1'b0;
  reg [127:0] in_header = 128'b0;
  reg out_ready = 1'b0;
  reg [527:0] ring_in = 528'b0;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_header;
  wire [527:0] ring_out;
  wire [15:0] scan_out;

  ppe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_header(in_header),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // RUN CONTROL
  integer cycles = 400;
  integer seed = 1;
  integer core_edges = 0;
  integer fabric_edges = 0;
  integer sent = 0;
  integer offered = 0;
  integer word;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // CORE DOMAIN
  // Headers are ordinary messages (types 0 to 62), which a freshly reset engine refuses back on
  // the egress, so both handshakes run without any microcode.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (in_valid === 1'b1 && in_ready === 1'b1)
      sent = sent + 1;
    #(DRIVE_DELAY);
    if (core_edges == CORE_FALL_EDGE) begin
      core_rst_n = 1'b0;
      $display("EVENT core_rst_n 0 after core edge %0d", core_edges);
    end
    if (core_edges == CORE_FALL_EDGE + RESET_CYCLES) begin
      core_rst_n = 1'b1;
      $display("EVENT core_rst_n 1 after core edge %0d", core_edges);
    end
    if (in_valid === 1'b1 && in_ready === 1'b1)
      in_valid = 1'b0;
    if (!in_valid && sent < HEADERS && core_edges > CORE_FALL_EDGE + RESET_CYCLES + 4 && ($random(seed) & 1)) begin
      for (word = 0; word < 4; word = word + 1)
        in_header[32 * word +: 32] = $random(seed);
      in_header[127:122] = {$random(seed)} % 63;
      in_valid = 1'b1;
      offered = offered + 1;
    end
    out_ready = (core_edges > CORE_FALL_EDGE + RESET_CYCLES + QUIET_CYCLES) ? $random(seed) : 1'b0;
  end

  always @(negedge core_clk) begin
    $display("core %0d in_ready %b out_valid %b in_valid %b out_ready %b", core_edges, in_ready, out_valid,
             in_valid, out_ready);
    if (core_edges >= cycles) begin
      $display("RESET DONE %0d core and %0d fabric edges, %0d headers sent", core_edges, fabric_edges, sent);
      $finish;
    end
  end

  // FABRIC DOMAIN
  always @(posedge fabric_clk) begin
    fabric_edges = fabric_edges + 1;
    #(DRIVE_DELAY);
    if (fabric_edges == FABRIC_FALL_EDGE) begin
      fabric_rst_n = 1'b0;
      $display("EVENT fabric_rst_n 0 after fabric edge %0d", fabric_edges);
    end
    if (fabric_edges == FABRIC_FALL_EDGE + RESET_CYCLES) begin
      fabric_rst_n = 1'b1;
      $display("EVENT fabric_rst_n 1 after fabric edge %0d", fabric_edges);
    end
    for (word = 0; word < 17; word = word + 1)
      ring_in[32 * word +: 32] = $random(seed);
  end

  always @(negedge fabric_clk)
    $display("fabric %0d sideband %b", fabric_edges, ring_out[527:512]);
endmodule
