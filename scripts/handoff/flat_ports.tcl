proc fail {message} {
  puts "FAIL flat_ports: $message"
  exit 1
}

foreach name {DESIGN NETLISTS SPEFS SDC ENVIRONMENT CORNER LOAD OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
source [file join [file dirname [info script]] .. corner.tcl]

# NETLISTS
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design $::env(DESIGN)

# CLOCKS, DERATES AND LOADS
# The clocks of the timing views, with sign-off's derates taken from the environment that every
# mode reads, so that a view written without them does not pass here.
read_sdc $::env(SDC)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set channel [open $::env(ENVIRONMENT)]
set derates 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
    incr derates
  }
}
close $channel
if {$derates != 4} {
  fail "$::env(ENVIRONMENT) gives $derates derates, not early and late on cells and nets"
}
set_operating_conditions -analysis_type on_chip_variation
set_load $::env(LOAD) [all_outputs]

# PARASITICS
# Read after the loads, as the flat timing check reads them: the partition's SPEF under every
# instance, and each SPEF scaled to the corner.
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

# FIGURES
source [file join [file dirname [info script]] .. port_requirements.tcl]
if {[catch {port_requirements} figures]} {
  fail $figures
}
set table [open $::env(OUT) w]
puts $table [join {port clock direction late_rise late_fall early_rise early_fall} \t]
dict for {key values} $figures {
  lassign $key port clock
  set direction [get_property [get_ports $port] direction]
  puts $table [join [list $port $clock $direction {*}$values] \t]
}
close $table
puts "PASS flat_ports: [dict size $figures] ports and clocks of $::env(DESIGN) at the $corner corner"
