set outbound_inputs [get_ports out_ready]
set outbound_outputs [get_ports {out_valid out_header[*]}]
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 625 $outbound_inputs
set_input_delay {*}$core_outside -min 0 $outbound_inputs
set_output_delay {*}$core_outside -max 625 $outbound_outputs
set_output_delay {*}$core_outside -min 0 $outbound_outputs
