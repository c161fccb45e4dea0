# CLOCK
create_clock -name clk_meas -period 8.503 [get_ports clk]
set_clock_uncertainty -setup 0.256 [get_clocks clk_meas]
set_clock_uncertainty -hold 0.05 [get_clocks clk_meas]

# MODE
# Functional mode: the top holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] ports_meas.sdc]

# SCAN PORTS
# Idle in this mode. They keep the registered-bus budget so that every endpoint is constrained.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 5.1 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 5.1 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
