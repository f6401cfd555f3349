# Both reset pins are asynchronous and pass through a synchroniser of their own domain, or in test
# mode straight to the synchronous resets.
set core_reset [get_ports core_rst_n]
set_input_delay 0 {*}[at_mean_arrival core_clk] $core_reset
# A pin change must reach the synchroniser, or in shift every flop, within one cycle of its clock.
set_max_delay -ignore_clock_latency $core_period -from $core_reset
# Hold against a clock means nothing for an asynchronous pin.
set_false_path -hold -from $core_reset

set fabric_reset [get_ports fabric_rst_n]
set_input_delay 0 {*}[at_mean_arrival fabric_clk] $fabric_reset
# A pin change must reach the synchroniser, or in shift every flop, within one cycle of its clock.
set_max_delay -ignore_clock_latency $fabric_period -from $fabric_reset
# Hold against a clock means nothing for an asynchronous pin.
set_false_path -hold -from $fabric_reset
