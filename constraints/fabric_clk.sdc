create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $setup_uncertainty_fabric [get_clocks fabric_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks fabric_clk]
}
