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

# The clocks are asynchronous, but no path joins them: the ring alone runs on fabric_clk and
# each scan chain keeps to one clock. No clock group is set, since it would cut nothing, and a
# crossing added by mistake then shows up as a timed path.

# TEST CONTROLS
# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronisers, so the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]

# PORTS
source $sdc_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $sdc_dir/resets.sdc
source $sdc_dir/inbound.sdc
source $sdc_dir/outbound.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
