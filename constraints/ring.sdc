set ring_inputs [get_ports {ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$fabric_outside -max 400 $ring_inputs
set_input_delay {*}$fabric_outside -min 0 $ring_inputs
set_output_delay {*}$fabric_outside -max 400 $ring_outputs
set_output_delay {*}$fabric_outside -min 0 $ring_outputs
