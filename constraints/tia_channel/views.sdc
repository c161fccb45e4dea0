# CLOCK
# The timing views carry the partition's own arcs only. The top adds its drivers, loads and
# uncertainty, so none is set here, and test_mode and scan_en stay free so that the views hold
# the arcs of every mode.
create_clock -name clk_meas -period 8.503 [get_ports clk]
set_propagated_clock [get_clocks clk_meas]

# ON-CHIP VARIATION
# As in sign-off. The setup and hold values of the views are measured with these derates, and
# their delay arcs stay nominal for the top's own derates (flow/tia_channel/write_view.tcl).
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
