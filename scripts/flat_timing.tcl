proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

foreach name {DESIGN NETLISTS SPEFS SDC MODE CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

source [file join [file dirname [info script]] corner.tcl]

# NETLISTS OF BOTH LEVELS
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# SPEFS holds the top's file and PATH=FILE for each partition instance. SPEFS=none leaves
# the wires out, which serves trials only.
set parasitics "no parasitics"
set extracted {}
if {$::env(SPEFS) ne "none"} {
  foreach entry $::env(SPEFS) {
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
}

remove_scaled_spefs
if {$extracted ne ""} {
  set parasitics "SPEF of [join $extracted {, }], capacitance x$capacitance_scale"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which the constraints
# measure on the built tree only when clock_tree_built is set before they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
}

# TEST-MODE REFERENCES
# The port budgets of the test modes must count from the reference that the top's sign-off
# takes with the partitions as macros: the register nearest the mean arrival over the top's
# own registers, or the clock's edge where the top has none. The references that the timer
# holds are read back from the constraints and compared with that. Functional budgets count
# from the mean over every register of their clock and are only listed.
# The procedure lives with the top's constraints; on the partition alone it falls back to
# at_mean_arrival, since no instance of tia_channel stands below.
source [file join [file dirname [info script]] .. constraints tia_top top_arrival.sdc]
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written

set references {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> direction clock]} continue
  set reference ""
  regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
  dict set references $clock $reference 1
}
if {![dict size $references]} {
  fail "$mode $corner: no port delay was read back from the constraints"
}

# Pins are compared as objects, since names may be written with escapes.
set references_differ 0
dict for {clock used} $references {
  set expected ""
  if {$mode ne "func"} {
    set expected [lindex [at_top_mean_arrival $clock] 3]
  }
  foreach reference [dict keys $used] {
    set pin ""
    if {$reference eq ""} {
      puts "reference $mode $corner $clock: clock edge"
    } else {
      set pin [get_pins -quiet $reference]
      if {[llength $pin] != 1} {
        fail "$mode $corner: the reference pin $reference of $clock is not found again"
      }
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
      puts [format "reference %s %s %s: %s at %.3f ns" $mode $corner $clock [get_full_name $pin] \
        [sta::time_sta_ui [lindex $arrival 1]]]
    }
    if {$mode ne "func" && $pin ne $expected} {
      puts "FAIL flat_timing: $mode $corner budgets on $clock count from\
        [expr {$pin eq "" ? "the clock edge" : [get_full_name $pin]}], not from\
        [expr {$expected eq "" ? "the clock edge" : [get_full_name $expected]}]"
      set references_differ 1
    }
  }
}

set setup_ns [expr {$setup * 1e9}]
set hold_ns [expr {$hold * 1e9}]
set passed [expr {$setup_ns >= 0.0 && $hold_ns >= 0.0 && !$references_differ}]
puts [format "%s flat_timing: %s %s, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_ns [expr {$setup_total * 1e9}] $hold_ns \
  [expr {$hold_total * 1e9}] $parasitics]
exit [expr {$passed ? 0 : 1}]
