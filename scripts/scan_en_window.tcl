proc fail {message} {
  puts "FAIL scan_en_window: $message"
  exit 1
}

foreach name {DESIGN NETLISTS SPEFS SDC CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)

source [file join [file dirname [info script]] corner.tcl]

# NETLISTS AND PARASITICS
# As for flat timing: SPEFS holds the level's own file and PATH=FILE for each partition instance.
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist not found"
  }
  read_verilog $netlist
}
link_design $design

set extracted {}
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
    lappend extracted $design
  }
}
remove_scaled_spefs
if {$extracted eq ""} {
  fail "no parasitics given"
}

# CAPTURE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TESTER EDGE
# The tester changes scan_en between the clk_test edge that raises clk_shift3 (30 ns) and the
# next one, which raises clk_shift0. A virtual clock on that edge, with the same 40 ns period,
# gives each group exactly its own relation: setup to its capture edge 10, 20, 30 or 40 ns later
# and hold against its last shift edge. Only clk_shift3's last shift edge coincides with the
# change. The partition has one clock, so only its arrivals are reported there.
set edge 30.0
create_clock -name scan_en_tester -period 40.0 -waveform [list $edge [expr {$edge + 20.0}]]
set_input_delay 0.0 -clock scan_en_tester -add_delay [get_ports scan_en]

set enables [get_pins -hierarchical */SCE]
if {![llength $enables]} {
  fail "no scan enable pin (SCE) in $design"
}

# ARRIVALS AND SLACKS BY GROUP
# Times count from the change at the scan_en pin, in ns.
proc to_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

set reached {}
set groups {}
foreach side {max min} {
  set ends [find_timing_paths -from [get_clocks scan_en_tester] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set group [get_name [$end target_clk]]
    set arrival [expr {[to_ns [$end data_arrival_time]] - $edge}]
    set clock [to_ns [$end target_clk_delay]]
    set slack [to_ns [$end slack]]
    dict set reached $pin 1
    if {![dict exists $groups $group $side]} {
      dict set groups $group $side [list $arrival $pin $clock $clock $slack $pin 0]
    }
    lassign [dict get $groups $group $side] extreme extreme_pin early late worst worst_pin count
    if {($side eq "max" && $arrival > $extreme) || ($side eq "min" && $arrival < $extreme)} {
      set extreme $arrival
      set extreme_pin $pin
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
    dict set groups $group $side [list $extreme $extreme_pin [expr {min($early, $clock)}] \
      [expr {max($late, $clock)}] $worst $worst_pin [incr count]]
  }
}

set missing {}
foreach pin $enables {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}

puts [format "scan_en_window: %s capture %s, SPEF of %s, capacitance x%s" $design $corner [join $extracted {, }] $capacitance_scale]
set slacks {}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group max] latest latest_pin clock_early - setup setup_pin count
  lassign [dict get $groups $group min] earliest earliest_pin - clock_late hold hold_pin
  puts [format "arrival %s %s: %d scan enables, latest %.3f ns at %s, earliest %.3f ns at %s, clock %.3f to %.3f ns" \
    $group $corner $count $latest $latest_pin $earliest $earliest_pin $clock_early $clock_late]
  dict set slacks $group [list $setup $setup_pin $hold $hold_pin]
}
if {[llength $missing]} {
  puts "missing $corner: [llength $missing] scan enables that scan_en does not reach, first [lindex $missing 0]"
}
set count [format "%d of %d scan enables" [dict size $reached] [llength $enables]]

if {![llength [get_clocks -quiet {clk_shift0 clk_shift3}]]} {
  set passed [expr {![llength $missing]}]
  puts [format "%s scan_en_window: %s %s, %s, arrivals only" [expr {$passed ? "PASS" : "FAIL"}] $design $corner $count]
  exit [expr {$passed ? 0 : 1}]
}
foreach group {clk_shift0 clk_shift3} {
  if {![dict exists $slacks $group]} {
    fail "scan_en reaches no scan enable of $group"
  }
}

# WINDOW
# A change at t ns after the tester edge leaves setup slack S - t and hold slack H + t, so it
# may come from -H to S, the worst of every group. Inside the 10 ns between the two clk_test
# edges that is the tester's window. The slacks count the scan enables' own setup and hold,
# the clock uncertainty and derates of the constraints, and the clock's latency from the
# clk_test pin.
set close 1e9
set open -1e9
dict for {group figures} $slacks {
  lassign $figures setup setup_pin hold hold_pin
  puts [format "slack %s %s: setup %.3f ns at %s, hold %.3f ns at %s" $group $corner $setup $setup_pin $hold $hold_pin]
  if {$setup < $close} {
    set close $setup
    set close_group $group
  }
  if {-$hold > $open} {
    set open [expr {-$hold}]
    set open_group $group
  }
}
set first [expr {max($open, 0.0)}]
set last [expr {min($close, 10.0)}]
set width [expr {$last - $first}]
puts [format "window %s: scan_en may change from %.3f ns (hold, %s) to %.3f ns (setup, %s) after the clk_test edge that raises clk_shift3" \
  $corner $open $open_group $close $close_group]

# A tester that stretches that one clk_test cycle moves the setup bound out with it. This is
# the shortest such cycle that leaves a window.
set cycle [expr {max(10.0, $first + 10.0 - $close)}]
puts [format "cycle %s: a clk_test cycle of at least %.3f ns after the clk_shift3 edge leaves a window" $corner $cycle]

set passed [expr {$width > 0.0 && ![llength $missing]}]
puts [format "%s scan_en_window: %s %s, %s, tester window %.3f to %.3f ns, %.3f ns wide" \
  [expr {$passed ? "PASS" : "FAIL"}] $design $corner $count $first $last $width]
exit [expr {$passed ? 0 : 1}]
