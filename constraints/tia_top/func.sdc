# CLOCKS
create_clock -name clk_meas -period 8.503 [get_ports clk_meas]
set_clock_uncertainty -setup 0.256 [get_clocks clk_meas]
set_clock_uncertainty -hold 0.05 [get_clocks clk_meas]

create_clock -name clk_fab -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# clk_test may run, but test_mode holds its divider in reset.
create_clock -name clk_test -period 10.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.3 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# The scan_phase flop runs on clk_shift0, which test_mode holds still here. Its clock is
# named so that no register of this mode is left without one.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_scan_ctrl.u_shift0_buffer.u_buffer/X]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift0]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift0]

# MODE
# Functional mode: test_mode selects the functional clocks at every clock mux, and the divider is held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]

source /opt/signoff/sdc.tcl
set meas [at_mean_arrival clk_meas]
set fab [at_mean_arrival clk_fab]

# CROSSINGS
# clk_meas and clk_fab are unrelated. Every path between them ends on a synchronizer's first
# stage (request, response, ready and interrupt) or on the bridge's request and
# response registers, which hold still while a synchronized toggle passes. The bound of one
# clk_meas period lets such data settle before the toggle is seen, and hold has no meaning
# across the two clocks. The bound is set between the clocks, because the flow's scan swap
# replaces every register and would empty an exception that names them.
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks clk_meas] -to [get_clocks clk_fab]
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_meas]
set_false_path -hold -from [get_clocks clk_meas] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_meas]

# TDC EDGE INPUTS
set tdc_inputs [get_ports {tdc*}]
set_input_delay {*}$meas -max 3.4 $tdc_inputs
set_input_delay {*}$meas -min 0.0 $tdc_inputs

# HOST PORT AND INTERRUPT
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$fab -max 10.0 $host_inputs
set_input_delay {*}$fab -min 0.0 $host_inputs

set host_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fab -max 10.0 $host_outputs
set_output_delay {*}$fab -min 0.0 $host_outputs

# RESET
# rst_meas_n is asserted at any time. It reaches the first stage of the clk_meas reset
# synchronizer, whose last stage asserts and releases the domain's reset at clk_meas edges, and,
# with hresetn low as well, the synchronizer of the bridge's handshake registers on clk_fab.
set_max_delay 8.503 -ignore_clock_latency -from [get_ports rst_meas_n]
set_false_path -hold -from [get_ports rst_meas_n]

# SCAN PORTS
# Idle in this mode. The partitions' chains run from pin to port through wire and buffers,
# so the pins keep about half the period each way.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$meas -max 4.0 $scan_inputs
set_input_delay {*}$meas -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*] scan_phase}]
set_output_delay {*}$meas -max 4.0 $scan_outputs
set_output_delay {*}$meas -min 0.0 $scan_outputs
