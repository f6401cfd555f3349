// Two-cycle pass of the data mover's ring segment on the fabric clock.
module ppe_ring
  import ppe_pkg::*;
(
  input  logic                 fabric_clk,
  input  logic                 rst_n,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out
);

  localparam int DATA_BITS = RING_BITS - RING_SIDEBAND;

  logic [DATA_BITS-1:0]     data_a;
  logic [DATA_BITS-1:0]     data_b;
  logic [RING_SIDEBAND-1:0] sideband_a;
  logic [RING_SIDEBAND-1:0] sideband_b;

  // DATA RANKS
  always_ff @(posedge fabric_clk) begin
    data_a <= ring_in[DATA_BITS-1:0];
    data_b <= data_a;
  end

  // SIDEBAND RANKS
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      sideband_a <= '0;
      sideband_b <= '0;
    end else begin
      sideband_a <= ring_in[RING_BITS-1:DATA_BITS];
      sideband_b <= sideband_a;
    end
  end

  assign ring_out = {sideband_b, data_b};

endmodule
