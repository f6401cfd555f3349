// Behavioural model of the fakeram_256x128 macro, one read-write port, used in simulation only.
module fakeram_256x128 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] array [0:255];

  // A write replaces the word and returns the old one; the output is unknown after a cycle without enable.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= array[addr_in];
      if (we_in)
        array[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
