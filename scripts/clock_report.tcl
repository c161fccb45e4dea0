set insertion_limit 5.1
set skew_limit 0.7

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

foreach name {DESIGN SDC ROOT_PORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] corner.tcl]

# DESIGN AND PARASITICS
# SPEFS holds one file for the level that is read, or PATH=FILE for each block instance.
# A database without SPEF gets placement estimates, and SPEFS=none leaves the wires out.
# Both serve trials only.
set parasitics "no parasitics"
set extracted {}
if {[info exists ::env(DATABASE)]} {
  if {![file exists $::env(DATABASE)]} {
    fail "$::env(DATABASE) not found"
  }
  read_db $::env(DATABASE)
} else {
  foreach netlist $::env(NETLISTS) {
    if {![file exists $netlist]} {
      fail "$netlist not found"
    }
    read_verilog $netlist
  }
  link_design $::env(DESIGN)
}
set spefs [expr {[info exists ::env(SPEFS)] ? $::env(SPEFS) : ""}]
set estimate [expr {$spefs eq ""}]
if {$spefs eq "none"} {
  set spefs {}
}
foreach entry $spefs {
  set parts [split $entry =]
  set file [lindex $parts end]
  if {![file exists $file]} {
    fail "$file not found"
  }
  if {[llength $parts] == 2} {
    read_corner_spef $file -path [lindex $parts 0]
    lappend extracted [lindex $parts 0]
  } else {
    read_corner_spef $file
    lappend extracted $::env(DESIGN)
  }
}
remove_scaled_spefs
if {$estimate} {
  if {![info exists ::env(DATABASE)]} {
    fail "no SPEF given"
  }
  estimate_parasitics -placement
  set parasitics "placement estimates"
} elseif {$extracted ne ""} {
  set parasitics "SPEF of [join $extracted {, }], capacitance x$capacitance_scale"
}

# Port budgets count from the mean clock arrival at the registers, which the constraints
# measure on the built tree only when clock_tree_built is set before they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK TREE WALK
# Arrivals are those of the clock's rising edge at the root, so a pin behind an odd number
# of inversions is read on its falling transition.
proc arrival {pin inverted side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex [expr {$inverted ? "fall" : "rise"}] $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc edges_of {pin roles} {
  set found {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] in $roles} {
        lappend found $edge
      }
    }
    $iterator finish
  }
  return $found
}

# Returns the latest late and the earliest early arrival below a driver pin, with their sinks,
# and keeps the worst skew across its branches with the pessimism of the common path removed.
proc subtree {driver inverted} {
  global sinks skew skew_pair unclocked
  set credit [expr {[arrival $driver $inverted max] - [arrival $driver $inverted min]}]
  set branches {}
  foreach wire [edges_of $driver {wire}] {
    set load [$wire to_pin]
    set through [edges_of $load {combinational}]
    if {$through ne ""} {
      set cell [[[$load instance] cell] name]
      set flip [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}]
      set branch [subtree [[lindex $through 0] to_pin] $flip]
      if {$branch ne ""} {
        lappend branches $branch
      }
    } elseif {[edges_of $load {"Reg Clk to Q" "Latch En to Q" setup hold}] ne ""} {
      set late [arrival $load $inverted max]
      set early [arrival $load $inverted min]
      if {$late eq "" || $early eq ""} {
        lappend unclocked [get_full_name $load]
        continue
      }
      lappend sinks [list [get_full_name $load] $late $early]
      lappend branches [list $late $early [get_full_name $load] [get_full_name $load]]
    }
  }
  if {$branches eq ""} {
    return ""
  }

  # The latest late branch against the earliest early branch other than itself.
  set by_late [lsort -real -decreasing -index 0 $branches]
  set by_early [lsort -real -increasing -index 1 $branches]
  if {[llength $branches] > 1} {
    foreach late [lrange $by_late 0 1] {
      foreach early [lrange $by_early 0 1] {
        if {$late ne $early} {
          set value [expr {[lindex $late 0] - [lindex $early 1] - $credit}]
          if {$value > $skew} {
            set skew $value
            set skew_pair [list [lindex $late 2] [lindex $early 3]]
          }
          break
        }
      }
    }
  }
  return [list [lindex $by_late 0 0] [lindex $by_early 0 1] [lindex $by_late 0 2] [lindex $by_early 0 3]]
}

proc walk {root} {
  global sinks skew skew_pair unclocked
  set sinks {}
  set unclocked {}
  set skew 0.0
  set skew_pair {}
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set top [subtree $root 0]
  if {$top eq ""} {
    fail "no flop or SRAM clock pin below [get_full_name $root]"
  }
  if {$unclocked ne ""} {
    fail "[llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
  }
  return $top
}

set root [sta::get_port_pin [get_ports $::env(ROOT_PORT)]]
if {$root eq "" || $root eq "NULL"} {
  fail "no port $::env(ROOT_PORT)"
}

# DERATED INSERTION AND SKEW
walk $root
set insertion [lindex [lsort -real -decreasing -index 1 $sinks] 0]
set derated_skew $skew
set derated_pair $skew_pair
set count [llength $sinks]
set earliest [lindex [lsort -real -increasing -index 2 $sinks] 0 2]
set pessimistic [expr {[lindex $insertion 1] - $earliest}]

# NOMINAL SPREAD
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
walk $root
set nominal [lsort -real -increasing -index 1 $sinks]
set spread [expr {[lindex $nominal end 1] - [lindex $nominal 0 1]}]

puts "clock_report: $::env(DESIGN), $count flop and SRAM clock pins below $::env(ROOT_PORT), $corner corner, $parasitics"
puts [format "insertion: %.4f ns at %s (limit %.1f)" [lindex $insertion 1] [lindex $insertion 0] $insertion_limit]
puts [format "skew: %.4f ns with 5%% derates and common path pessimism removed, late %s, early %s (limit %.1f)" \
  $derated_skew [lindex $derated_pair 0] [lindex $derated_pair 1] $skew_limit]
puts [format "skew with the pessimism left in: %.3f ns" $pessimistic]
puts [format "nominal spread: %.3f ns, %s at %.3f ns to %s at %.3f ns" $spread [lindex $nominal 0 0] \
  [lindex $nominal 0 1] [lindex $nominal end 0] [lindex $nominal end 1]]

# NOMINAL ARRIVALS BY INSTANCE
# The top's own sinks against each partition's, which is what the top's leaf padding balances.
set groups {}
foreach sink $nominal {
  set path [lrange [split [lindex $sink 0] /] 0 end-1]
  set group [expr {[llength $path] > 1 ? [lindex $path 0] : "own"}]
  dict lappend groups $group [lindex $sink 1]
}
foreach group [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $group]]
  puts [format "arrival %s: %d sinks, %.3f to %.3f ns, mean %.3f ns" $group [llength $times] [lindex $times 0] \
    [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set passed [expr {[lindex $insertion 1] <= $insertion_limit && $derated_skew <= $skew_limit}]
puts [format "%s clock_report: %s corner, insertion %.4f ns (limit %.1f), skew %.4f ns (limit %.1f), nominal spread %.3f ns" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner [lindex $insertion 1] $insertion_limit $derated_skew $skew_limit $spread]
exit [expr {$passed ? 0 : 1}]
