// DFFHQNx5 is no cell of the kit.
module ppe (core_clk, in_valid, in_ready);
  input core_clk;
  input in_valid;
  output in_ready;
  wire valid_n;
  INVx1_ASAP7_75t_R valid_invert (.A(in_valid), .Y(valid_n));
  DFFHQNx5_ASAP7_75t_R ready_flop (.CLK(core_clk), .D(valid_n), .QN(in_ready));
endmodule
