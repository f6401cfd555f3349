# MODE
set ppe_mode shift
set core_period 10000
set fabric_period 10000
set setup_uncertainty_core 300.0
set setup_uncertainty_fabric 300.0
set hold_uncertainty 8.0
set sdc_dir [file dirname [file normalize [info script]]]

# CLOCKS
source $sdc_dir/core_clk.sdc
source $sdc_dir/fabric_clk.sdc

# Scan chains are kept to one clock each, so shift has no path between the clocks either,
# and the tester runs them without a fixed phase.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fabric_clk]

# TEST CONTROLS
# Shift selects the scan input of every flop, opens every clock gate and bypasses the
# reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
source $sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/resets.sdc
source $sdc_dir/inbound.sdc
source $sdc_dir/outbound.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
