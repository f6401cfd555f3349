// Reset synchroniser with asynchronous capture and clocked assertion and release.
module ppe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic capture;
  logic captured;
  logic settle;
  logic settled;

  // CAPTURE
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      capture <= 1'b0;
      captured <= 1'b0;
    end else begin
      capture <= 1'b1;
      captured <= capture;
    end
  end

  // Two plain stages retime the captured value, so that assertion also reaches the
  // synchronous resets, clock-gate enables and port masks on a clock edge.
  always_ff @(posedge clk) begin
    settle <= captured;
    settled <= settle;
  end

  assign rst_n = test_mode ? rst_pin_n : settled;

endmodule
