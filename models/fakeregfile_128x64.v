// Behavioural model of the fakeregfile_128x64 macro, one read and one write port with a bit mask.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] array [0:127];

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= array[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
