# CLOCKS
create_clock -name clk_meas -period 8.503 [get_ports clk]
set_clock_uncertainty -setup 0.256 [get_clocks clk_meas]
set_clock_uncertainty -hold 0.05 [get_clocks clk_meas]

# The flow leaves test_mode and scan_en free, so shift paths get hold repair beside the
# functional ones. clk_shift stands on the same port for the test ports' budgets.
create_clock -name clk_shift -period 40.0 -add [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

# The top's clock mux passes exactly one of the two to this port.
set_clock_groups -logically_exclusive -group clk_meas -group clk_shift

# The flow reads a copy of this file from its results folder, so the pieces are found from the project root.
source $::env(PROJECT_ROOT)/constraints/environment.sdc
source $::env(PROJECT_ROOT)/constraints/tia_channel/ports_meas.sdc

# TEST PORTS
set tester [at_mean_arrival clk_shift]
set test_inputs [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$tester -max 16.0 $test_inputs
set_input_delay {*}$tester -min 0.0 $test_inputs

set_output_delay {*}$tester -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# The top's capture window leaves scan_en about 3.5 ns at the slow corner to reach every scan
# enable here, far less than the scan budget gives, so it gets a tighter budget in the flow.
set_input_delay {*}$tester -max 35.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]
