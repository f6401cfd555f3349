// Integrated clock gate, opened by reset and by scan shift.
module ppe_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  // Reset opens every gate so that synchronous reset reaches each flop behind it.
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
