source [file join [file dirname [file normalize [info script]]] .. .. constraints ppe_func.sdc]

# A budget on a port that the design does not have.
set_input_delay -clock core_clk -max 560 [get_ports in_payload]
