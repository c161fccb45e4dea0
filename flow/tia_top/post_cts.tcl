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
