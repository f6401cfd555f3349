`verilator_config

// Only the netlist's pins are dumped: the testbench's own variables include reals, which
// OpenSTA's dump reader takes for times.
tracing_off -scope "ppe_power_tb" -levels 1
tracing_off -scope "ppe_power_tb.tb" -levels 1
tracing_off -scope "ppe_pkg" -levels 1
tracing_off -scope "ppe_tb_pkg" -levels 1
