# CLOCK BUFFER FANOUT
# The tree builder left the root buffer of the fab_clock tree with 32 loads against the
# kit's fanout limit of 8. Every tree buffer with more than 8 loads gets its loads split into
# groups of 8, each behind a buffer of its own, so that all of its loads keep the same depth.
foreach net [get_nets -quiet clknet_*] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach pin $loads {
    lappend placed [list [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1] $pin]
  }
  set ordered [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    lassign [[sta::sta_to_db_pin [lindex $group 0]] getAvgXY] found x y
    insert_buffer -net $net -load_pins $group -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_split -net_name clknet_split
  }
}

# LEAF BUFFERS AND THEIR PARENTS
# A sink that the tree builder hangs on a buffer above the leaf level arrives a stage or two
# before the rest (release 1.0.1's earliest clk_meas sink, 0.11 ns early). Such sinks get a leaf
# buffer of their own. Leaf buffers far from their branch buffer then move to a nearer one, or
# get a new one (flow/clock_band.tcl, leaf parents): on release 1.2.1's tree this took the
# placement estimate's spread of the top's sinks from 0.64 to 0.22 ns, with the median unchanged.
# Branch buffers far from their own driver then move to a nearer driver of the same level
# (flow/tia_top/branch_lift.tcl), which release 1.2.3's tree left 773 um away behind a repeater.
# The band is only reported here: placement estimates put the top's sinks about 0.5 ns later than
# the routed, extracted top, so the top's band is judged on the extraction.
source $::env(PROJECT_ROOT)/flow/clock_band.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_band::leaf_buffers clk_meas
estimate_parasitics -placement
clock_band::leaf_parents clk_meas 6 300.0
source $::env(PROJECT_ROOT)/flow/tia_top/branch_lift.tcl
clock_band::lift_branches clk_meas 6 300.0
set sinks [clock_band::arrivals clk_meas]
clock_band::summary top $sinks [clock_band::median $sinks] 0.075

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the port registers, which exists only
# once the tree is built, so the constraints are read again before timing repair. Reading
# them makes every clock ideal again, so the clocks are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
