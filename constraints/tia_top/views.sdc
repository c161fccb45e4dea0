# CLOCKS
# The timing model carries the top's own arcs only. The chip adds its drivers, loads,
# uncertainty and modes, so none is set here, and test_mode and scan_en stay free so that the
# model holds the arcs of every functional path.
create_clock -name clk_meas -period 8.503 [get_ports clk_meas]
create_clock -name clk_fab -period 20.0 [get_ports hclk]
create_clock -name clk_test -period 10.0 [get_ports clk_test]

# The divided shift clocks, as in the mode constraints. The model relates no arc to them,
# since they are not clocks of a port, but they keep the shift registers from being timed on
# clk_test.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_scan_ctrl.u_shift0_buffer.u_buffer/X]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins u_scan_ctrl.u_shift1_buffer.u_buffer/X]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins u_scan_ctrl.u_shift2_inverter.u_inverter/Y]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins u_scan_ctrl.u_shift3_inverter.u_inverter/Y]

set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
# As in sign-off. The setup and hold values of the model are measured with these derates,
# and its delay arcs stay nominal for the chip's own derates (scripts/port_requirements.tcl).
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
