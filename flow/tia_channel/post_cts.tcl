# CLOCK TREE BAND
# Every sink goes onto a leaf buffer, and the sinks that the tree builder left outside the
# band around the median are brought in by whole stages. The hook aims at 0.06 ns either side
# and lets a delayed group reach 0.08 ns, inside the 0.085 ns that the specification allows,
# since routing widens the band.
source $::env(PROJECT_ROOT)/flow/clock_band.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_band::leaf_buffers clk_meas
estimate_parasitics -placement
set sinks [clock_band::arrivals clk_meas]
set centre [clock_band::median $sinks]
clock_band::summary before $sinks $centre 0.06
clock_band::repair clk_meas $centre 0.06 0.08 6
clock_band::summary after [clock_band::arrivals clk_meas] $centre 0.06
puts "clock band: $clock_band::added buffers added, $clock_band::removed removed"

# PORT BUDGETS AGAINST THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now. The
# SDC is read again so that every input and output delay gets its reference pin.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/tia_channel/flow.sdc
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded. The SRAM inputs need the longest hold, at the slow corner.
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
