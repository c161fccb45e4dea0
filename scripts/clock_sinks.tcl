# CLOCK SINK ARRIVALS
# Writes the nominal rising arrival at every flop, clock gate and SRAM clock pin, one line a pin,
# with its clock and, from a database, whether its driver is a leaf of the tree. It reads a
# database with placement estimates (DATABASE) or netlists with SPEF (NETLISTS, DESIGN, SPEFS
# as in clock_report.tcl).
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
# Hardened blocks in a database, by their Liberty view at this corner.
foreach view [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  if {![file exists $view]} {
    fail "$view not found"
  }
  read_liberty $view
}

# DESIGN
if {[info exists ::env(DATABASE)]} {
  if {![file exists $::env(DATABASE)]} {
    fail "$::env(DATABASE) not found"
  }
  read_db $::env(DATABASE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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

# LEAF LEVEL
# A sink is on a leaf when the buffer or clock gate that drives it drives no other tree buffer.
# The tree builder's dummy loads drive nothing and do not count. Netlists give no level.
source [file join [file dirname [info script]] .. flow clock_band.tcl]
proc level {pin} {
  if {$::parasitics ne "estimate"} {
    return "-"
  }
  set driver [clock_band::driver_of [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL" || !([clock_band::is_buffer $driver] || [clock_band::is_gate $driver])} {
    return "above"
  }
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [clock_band::is_buffer [$load getInst]] && [clock_band::drives_load [$load getInst]]} {
        return "above"
      }
    }
  }
  return "leaf"
}

set count 0
set channel [open $::env(OUT) w]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */?_CLK]] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
    fail "cannot read the clock of [get_full_name $pin] from '[$path tag]'"
  }
  puts $channel [format "%s %.4f %s %s" [get_full_name $pin] [expr {[$path arrival] * 1e9}] $clock [level $pin]]
  incr count
}
close $channel
if {$count == 0} {
  fail "no clocked pin"
}
puts "clock_sinks: $count pins, $corner corner, $parasitics, $::env(OUT)"
