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

set setup_ns [expr {$setup * 1e9}]
set hold_ns [expr {$hold * 1e9}]
set passed [expr {$setup_ns >= 0.0 && $hold_ns >= 0.0}]
puts [format "%s flat_timing: %s %s, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_ns [expr {$setup_total * 1e9}] $hold_ns \
  [expr {$hold_total * 1e9}] $parasitics]
exit [expr {$passed ? 0 : 1}]
