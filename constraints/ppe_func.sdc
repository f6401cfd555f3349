# MODE
set ppe_mode func
set core_period 1250
set fabric_period 1000
set setup_uncertainty_core 37.5
set setup_uncertainty_fabric 30.0
set hold_uncertainty 8.0
set sdc_dir [file dirname [file normalize [info script]]]

# CLOCKS
source $sdc_dir/core_clk.sdc
source $sdc_dir/fabric_clk.sdc

# The clocks are asynchronous, but no path joins them: the ring alone runs on fabric_clk and
# each scan chain keeps to one clock. No clock group is set, since it would cut nothing, and a
# crossing added by mistake then shows up as a timed path.

# TEST CONTROLS
# Scan shift is off in functional mode, so every flop takes D and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers stay in the path outside test mode.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source $sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/resets.sdc
source $sdc_dir/inbound.sdc
source $sdc_dir/outbound.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
