set inbound_inputs [get_ports {in_valid in_header[*]}]
set inbound_outputs [get_ports in_ready]
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 560 $inbound_inputs
set_input_delay {*}$core_outside -min 0 $inbound_inputs
set_output_delay {*}$core_outside -max 560 $inbound_outputs
set_output_delay {*}$core_outside -min 0 $inbound_outputs
