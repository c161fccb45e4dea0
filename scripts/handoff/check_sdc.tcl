set check handoff_check
source [file join [file dirname [info script]] load_design.tcl]

foreach name {MODE KIND SDC CONSTRAINTS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set kind $::env(KIND)
if {![file exists $::env(SDC)]} {
  fail "$::env(SDC) not found"
}

# WARNINGS
# A name that matches nothing only warns, and the constraint then covers less than it should.
# Every warning while the SDC is read is counted as a failure.
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_reported $id $message
}

# CONSTRAINTS
# Read as sign-off reads a mode. The project's port references are measured on the built tree,
# clocks are propagated, and the SPEF is read again after the SDC, since a load set by the SDC
# is timed wrongly until then.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$kind SDC of $design $mode does not read: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $warnings]} {
  fail "$kind SDC of $design $mode warns: [join $warnings {; }]"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# WORST SLACK
# Setup includes recovery and hold includes removal, as in sign-off's figures.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "$kind SDC of $design $mode $corner leaves no constrained path (setup $setup, hold $hold)"
}

# The constraints as the timer holds them, for the comparison of the two SDCs.
write_sdc -no_timestamp -digits 4 $::env(CONSTRAINTS)

puts [format "slack %s %s %s %s setup %.4f hold %.4f" $design $mode $corner $kind $setup $hold]
