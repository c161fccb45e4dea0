# PINS
source $::env(FLOORPLAN_OUT)/pins.tcl

# SCAN FLOPS
# The swap runs ahead of the power grid. OpenROAD's scan_replace crashes on IHP once the grid
# exists, and this script keeps to the same order.
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl
