# CLOCK SINK ARRIVALS
# Writes the nominal rising arrival at every flop, clock gate and SRAM clock pin, one line a pin,
# for the skew analysis in the run records. It reads a database with placement estimates
# (DATABASE) or netlists with SPEF (NETLISTS, DESIGN, SPEFS as in clock_report.tcl).
proc fail {message} {
  puts "FAIL clock_sinks: $message"
  exit 1
}

foreach name {SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] corner.tcl]

# DESIGN
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  set parasitics estimate
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(DESIGN)
  foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    if {[llength $parts] == 2} {
      read_corner_spef [lindex $parts 1] -path [lindex $parts 0]
    } else {
      read_corner_spef $entry
    }
  }
  remove_scaled_spefs
  set parasitics spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
}

# NOMINAL ARRIVALS
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
sta::worst_slack_cmd max

set count 0
set channel [open $::env(OUT) w]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */?_CLK]] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  puts $channel [format "%s %.4f" [get_full_name $pin] [expr {[$path arrival] * 1e9}]]
  incr count
}
close $channel
if {$count == 0} {
  fail "no clocked pin"
}
puts "clock_sinks: $count pins, $corner corner, $parasitics, $::env(OUT)"
