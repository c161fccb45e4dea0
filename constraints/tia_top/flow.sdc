# The flow reads a copy of this file from its results folder, so the mode files are found from
# the project root.
source $::env(PROJECT_ROOT)/constraints/tia_top/func.sdc

# TEST CLOCKS
# The flow leaves test_mode and scan_en free, so that the tree, the hold repair and the
# shift paths see the shift clocks as well as the functional ones. Sign-off holds them by
# case analysis in each mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_scan_ctrl.u_shift0_buffer.u_buffer/X]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins u_scan_ctrl.u_shift1_buffer.u_buffer/X]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins u_scan_ctrl.u_shift2_inverter.u_inverter/Y]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins u_scan_ctrl.u_shift3_inverter.u_inverter/Y]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]

# Behind the clock muxes the functional and the test clocks never run together.
set_clock_groups -logically_exclusive -group {clk_meas clk_fab} -group {clk_test clk_shift0 clk_shift1 clk_shift2 clk_shift3}

# In the test modes the tester holds the host outputs against the shift clock's mean arrival,
# which the clk_meas tree sets. The clk_fab registers sit earlier, so their output hold is
# given here for the flow to repair.
source /opt/signoff/sdc.tcl
set_output_delay {*}[at_mean_arrival clk_shift0] -min 0.0 -add_delay [get_ports {hreadyout hresp hrdata[*] irq}]
