# PINS
source $::env(FLOORPLAN_OUT)/pins.tcl

# SCAN FLOPS
# The swap runs ahead of the power grid, where OpenROAD's own scan_replace would crash on IHP.
source $::env(PROJECT_ROOT)/scripts/top_scan_swap.tcl

