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

# The ring alone runs on fabric_clk and no path joins it to the core domain, so the two
# clocks, which have no fixed phase, are never timed against each other.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fabric_clk]

# TEST CONTROLS
# Functional mode holds scan shift off and keeps the reset synchronisers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
source $sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/resets.sdc
source $sdc_dir/inbound.sdc
source $sdc_dir/outbound.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
