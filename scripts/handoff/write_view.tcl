foreach name {LIBRARIES NETLISTS SPEFS SDC LOAD VIEW LIBRARY_NAME} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_view: $name is not set"
    exit 1
  }
}

# ONE CORNER
# Each view is written in a session that loads only its own corner. With several corners
# loaded, the fast view takes the slow clock-to-output.
foreach library $::env(LIBRARIES) {
  read_liberty $library
}

# FLAT NETLIST
# The top's netlist with the partition's under every instance, each with its own parasitics
# (PATH=FILE for a partition instance), so that every path across the partition's edge is
# timed on the partition's cells and wires rather than on its timing view.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design tia_top
proc read_parasitics {} {
  foreach entry $::env(SPEFS) {
    set parts [split $entry =]
    if {[llength $parts] == 2} {
      read_spef -path [lindex $parts 0] [lindex $parts 1]
    } else {
      read_spef $entry
    }
  }
}
read_parasitics

read_sdc $::env(SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(VIEW).model

# CORRECTED VIEW
# Delay tables are set at the environment's output load.
source [file join [file dirname [info script]] .. port_requirements.tcl]
correct_view $::env(VIEW).model $::env(VIEW) $::env(LOAD) read_parasitics
