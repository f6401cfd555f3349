# CHAINS BY CLOCK
set core_chains {}
set fabric_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} { lappend core_chains $chain } else { lappend fabric_chains $chain }
}

# The tester owns 30 % of the cycle at each end of a chain, in either mode.
foreach {clock period chains} [list core_clk $core_period $core_chains fabric_clk $fabric_period $fabric_chains] {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * $period}]
  set inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
