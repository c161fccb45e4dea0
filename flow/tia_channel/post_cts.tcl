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
