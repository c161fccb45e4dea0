# RESET AT THE TABLE WRITE COMMIT
# The bridge decides a table write's answer and each partition its SRAM write at one clk_meas
# edge (specification, Host bridge across the two resets). A rst_meas_n fall splits them only
# inside that edge's capture window, widened by the difference of the fall's arrival, taken
# against each flop's own clock, at the bridge's ready flop and at the partitions' commit
# flops. This report gives that difference at one corner, flat, with nominal delays.
proc fail {message} {
  puts "FAIL reset_skew: $message"
  exit 1
}

foreach name {NETLISTS SPEFS SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] corner.tcl]

# DESIGN
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design tia_top
foreach entry $::env(SPEFS) {
  set parts [split $entry =]
  set file [lindex $parts end]
  if {![file exists $file]} {
    fail "$file not found"
  }
  if {[llength $parts] == 2} {
    read_corner_spef $file -path [lindex $parts 0]
  } else {
    read_corner_spef $file
  }
}
remove_scaled_spefs
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints tia_top top_arrival.sdc]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
}

# ARRIVALS
# The fall reaches RESET_B, and the decision is taken at the flop's next rising clock edge.
# Synthesis names each table's commit flop after the write strobe that it drives.
proc lead {flop} {
  set reset [get_pins -quiet "$flop/RESET_B"]
  set clock [get_pins -quiet "$flop/CLK"]
  if {$reset eq "" || $clock eq ""} {
    fail "no flop $flop"
  }
  set fall [get_property $reset arrival_max_fall]
  set edge [get_property $clock arrival_max_rise]
  if {$fall eq "" || $edge eq "" || [string is double -strict $fall] == 0 || [string is double -strict $edge] == 0} {
    fail "no arrival at $flop"
  }
  return [list $fall $edge [expr {$fall - $edge}]]
}

lassign [lead {u_bridge_meas.ready$_DFF_PN0_}] fall edge bridge
puts [format "arrival bridge ready: reset fall %.3f ns, clock %.3f ns, fall after clock %.3f ns" $fall $edge $bridge]
set widest 0.0
foreach channel {0 1 2 3} {
  foreach table {hist sum count} {
    lassign [lead "u_channel$channel/u_regs.${table}_write\$_DFF_PN0_"] fall edge partition
    set difference [expr {$partition - $bridge}]
    set widest [expr {max($widest, abs($difference))}]
    puts [format "arrival channel %d %-5s commit: reset fall %.3f ns, clock %.3f ns, fall after clock %.3f ns, %+.3f ns against the bridge" \
      $channel $table $fall $edge $partition $difference]
  }
}
puts [format "PASS reset_skew: %s corner, the fall reaches the commit flops up to %.3f ns apart from the bridge's ready flop, against their clocks" $corner $widest]
