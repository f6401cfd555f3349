source [file join [file dirname [file normalize [info script]]] .. .. constraints ppe_func.sdc]

# A slew limit on the clock network, which the project would then have to measure itself.
set_max_transition -clock_path 60 [get_clocks core_clk]
