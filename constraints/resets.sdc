# Both reset pins are asynchronous and pass through a synchroniser of their own domain. The
# bound of one cycle keeps a pin change visible to the synchroniser at the next edge, and in
# test mode keeps the bypassed reset within a shift cycle. Hold is not meaningful there.
set core_reset [get_ports core_rst_n]
set_input_delay 0 {*}[at_mean_arrival core_clk] $core_reset
set_max_delay -ignore_clock_latency $core_period -from $core_reset
set_false_path -hold -from $core_reset

set fabric_reset [get_ports fabric_rst_n]
set_input_delay 0 {*}[at_mean_arrival fabric_clk] $fabric_reset
set_max_delay -ignore_clock_latency $fabric_period -from $fabric_reset
set_false_path -hold -from $fabric_reset
