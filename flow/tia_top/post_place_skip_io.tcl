# PLACEMENT FOR THE STITCH
# Every pin is fixed by the floorplan, so the flow skips its placement without pins. The stitch
# orders flops by position, so a quick wire-length placement stands in here.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon]
}

# SCAN CHAINS
source $::env(PROJECT_ROOT)/scripts/top_scan_stitch.tcl
