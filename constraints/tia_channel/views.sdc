# CLOCK
# The timing views carry the partition's own arcs only. The top adds its drivers, loads,
# uncertainty and derates, so none is set here, and test_mode and scan_en stay free so that
# the views hold the arcs of every mode.
create_clock -name clk_meas -period 8.503 [get_ports clk]
set_propagated_clock [get_clocks clk_meas]
