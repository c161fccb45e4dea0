set check standalone_sdc
source [file join [file dirname [info script]] load_design.tcl]

if {![info exists ::env(PROJECT_SDC)] || ![file exists $::env(PROJECT_SDC)]} {
  fail "PROJECT_SDC is not set or not found"
}
set project_sdc [file normalize $::env(PROJECT_SDC)]
set root [file normalize [file join [file dirname [info script]] .. ..]]

# TRACE
# Every command of the project's SDC that sets a constraint is recorded with its evaluated
# arguments and the line that called it, and then passed on.
set traced {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_driving_cell set_drive set_input_transition set_load set_fanout_load set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_ideal_network set_ideal_latency set_ideal_transition
  set_operating_conditions set_wire_load_model set_wire_load_mode set_resistance set_data_check
  unset_case_analysis unset_path_exceptions set_max_area}
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_case_analysis
  set_disable_timing set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc}

namespace eval ::handoff {
  variable records {}
  variable depth 0
}

proc ::handoff::call {command args} {
  variable depth
  variable records
  if {$depth == 0} {
    set site {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        set site [list [file normalize [dict get $frame file]] [dict get $frame line]]
        break
      }
    }
    if {$site eq ""} {
      fail "$command was called from no SDC line"
    }
    lappend records [list $command {*}$site $args]
  }

  # The timer reads the command of each frame as a list to find the SDC line, so the call is
  # made from a variable.
  set call [linsert $args 0 ::handoff::project_$command]
  incr depth
  catch {uplevel 1 $call} result options
  incr depth -1
  return -options $options $result
}

foreach command $traced {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::project_$command
  interp alias {} ::$command {} ::handoff::call $command
}

# PROJECT CONSTRAINTS
# Sourced, not read with read_sdc, so that every call keeps its file and line. Port references
# are measured on the built tree, as in sign-off.
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $project_sdc]} message]} {
  fail "$project_sdc does not read: $message"
}
foreach command $traced {
  if {[info commands ::handoff::project_$command] ne ""} {
    interp alias {} ::$command {}
    rename ::handoff::project_$command ::$command
  }
}

# REGISTERS NEAR THE MEAN ARRIVAL
# For each clock that a port budget refers to: the mean clock arrival over its registers and the
# arrival of each register clocked on the rising edge, in ns, at this session's corner.
proc arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "no single mean arrival of $clock"
  }
  set found {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      dict set found [sta::get_full_name $pin] [sta::time_sta_ui [lindex [dict get $rising $name] 1]]
    }
  }
  return [list [sta::time_sta_ui [lindex [dict values $means] 0]] $found]
}

set referenced {}
foreach key [array names ::clock_arrival::chosen] {
  dict set referenced [lindex [split $key ,] 0] 1
}
set referenced [lsort [dict keys $referenced]]

# A session at the fast corner only writes these arrivals, for the session at the slow corner.
if {[info exists ::env(ARRIVALS_OUT)]} {
  set table [open $::env(ARRIVALS_OUT) w]
  foreach clock $referenced {
    lassign [arrivals $clock] mean pins
    puts $table [join [list mean $clock $mean] \t]
    dict for {pin time} $pins {
      puts $table [join [list pin $clock $time $pin] \t]
    }
  }
  close $table
  puts "standalone_sdc: arrivals of [llength $referenced] clocks at the $corner corner"
  exit 0
}

foreach name {ARRIVALS SDC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set fast_means {}
set fast_pins {}
set table [open $::env(ARRIVALS)]
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    mean {
      dict set fast_means [lindex $fields 1] [lindex $fields 2]
    }
    pin {
      dict set fast_pins [lindex $fields 1] [lindex $fields 3] [lindex $fields 2]
    }
  }
}
close $table

# The reference register of a clock is the one nearest the mean at both corners together, so
# that one SDC serves both.
set references {}
foreach clock $referenced {
  if {![dict exists $fast_means $clock]} {
    fail "$::env(ARRIVALS) has no arrivals of $clock"
  }
  lassign [arrivals $clock] slow_mean slow_pins
  set fast_mean [dict get $fast_means $clock]
  set ranked {}
  dict for {pin slow_time} $slow_pins {
    if {![dict exists $fast_pins $clock $pin]} {
      continue
    }
    set fast_time [dict get $fast_pins $clock $pin]
    set off [expr {max(abs($slow_time - $slow_mean), abs($fast_time - $fast_mean))}]
    lappend ranked [list $off $pin $slow_time $fast_time]
  }
  if {![llength $ranked]} {
    fail "no register of $clock is clocked on its rising edge at both corners"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin slow_time fast_time
  dict set references $clock [dict create pin $pin slow $slow_time fast $fast_time slow_mean $slow_mean fast_mean $fast_mean]
}

# OBJECTS AS TEXT
# Port lists name a whole bus as NAME[*], and [all_inputs] or [all_outputs] where they match.
# Every text is read back and must give the same objects.
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_widths $base
  }
}
proc full_names {objects} {
  lsort -dictionary [lmap object $objects {get_full_name $object}]
}

proc port_text {ports} {
  set names [full_names $ports]
  foreach query {all_inputs all_outputs} {
    if {$names eq [full_names [$query]]} {
      return "\[$query\]"
    }
  }
  set groups {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend groups $base $name
    } else {
      dict lappend groups $name $name
    }
  }
  set patterns {}
  dict for {base members} $groups {
    if {[dict exists $::bus_widths $base] && [llength $members] == [dict get $::bus_widths $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return [query_text get_ports $patterns $names]
}

# Names go between one pair of braces, which the queries take as a list of patterns.
proc query_text {query patterns names} {
  set words [join $patterns]
  if {[llength $patterns] > 1 || ![regexp {^[A-Za-z0-9_]+$} $words]} {
    set words "{$words}"
  }
  set text "\[$query $words\]"
  if {[catch {full_names [uplevel #0 [string range $text 1 end-1]]} found] || $found ne $names} {
    fail "$text does not read back as the project's objects"
  }
  return $text
}

proc object_text {objects} {
  set types [lsort -unique [lmap object $objects {sta::object_type $object}]]
  if {[llength $types] != 1} {
    fail "a list of mixed objects ($types)"
  }
  switch $types {
    Port {
      return [port_text $objects]
    }
    Pin {
      set names [full_names $objects]
      return [query_text get_pins $names $names]
    }
    Clock {
      set names [full_names $objects]
      return [query_text get_clocks $names $names]
    }
    Instance {
      set names [full_names $objects]
      return [query_text get_cells $names $names]
    }
    Net {
      set names [full_names $objects]
      return [query_text get_nets $names $names]
    }
    default {
      fail "no text for objects of type $types"
    }
  }
}

proc is_object_list {argument} {
  if {[catch {llength $argument} count] || $count == 0} {
    return 0
  }
  foreach word $argument {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]} {
      return 0
    }
  }
  return 1
}

proc command_text {command arguments} {
  set clock ""
  set words [list $command]
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set argument [lindex $arguments $at]
    if {$argument eq "-clock"} {
      set clock [lindex $arguments $at+1]
      if {[is_object_list $clock]} {
        set clock [get_full_name $clock]
      }
    }
    if {$argument eq "-reference_pin"} {
      incr at
      if {![dict exists $::references $clock]} {
        fail "$command names a reference pin of $clock, which has no measured arrival"
      }
      lappend words -reference_pin [object_text [get_pins [dict get $::references $clock pin]]]
    } elseif {[is_object_list $argument]} {
      lappend words [object_text $argument]
    } elseif {$argument eq ""} {
      fail "$command has an empty argument"
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# COMMENTS
# A comment block of the project's SDC is kept when a recorded command follows it before the
# next block, so that sections and the written reason of each exception stay with their lines.
set sources {}
foreach record $::handoff::records {
  lassign $record command file line
  if {![dict exists $sources $file]} {
    set channel [open $file]
    dict set sources $file [split [read $channel] \n]
    close $channel
  }
}
set blocks {}
dict for {file lines} $sources {
  set block {}
  set start 0
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set text [string trim [lindex $lines $number-1]]
    if {[string match #* $text]} {
      if {![llength $block]} {
        set start $number
      }
      lappend block $text
    } elseif {[llength $block]} {
      dict set blocks $file $start $block
      set block {}
    }
  }
}

# The comment block that a line falls under: the last block that starts above it.
proc block_of {file line} {
  set found 0
  if {[dict exists $::blocks $file]} {
    foreach start [lsort -integer [dict keys [dict get $::blocks $file]]] {
      if {$start < $line} {
        set found $start
      }
    }
  }
  return $found
}

# WRITE
set relative [string range $project_sdc [string length $root/] end]
set output [open $::env(SDC_OUT) w]
puts $output "# Generated by scripts/handoff/standalone_sdc.tcl from $relative and the final layout of $design."
puts $output "# It sources nothing. Change the project's constraints and build it again, not this file."
puts $output "#"
puts $output "# PORT REFERENCES"
if {[dict size $references]} {
  puts $output "# Every port delay on the clocks below counts from the clock pin of one register (-reference_pin),"
  puts $output "# the one whose clock arrival lies nearest the mean over the clock's registers at the slow and the"
  puts $output "# fast corner together. Its arrival after the clock's edge at its source pin, midway between early"
  puts $output "# and late, is given here in ns. To count a budget from the source pin, add the register's"
  puts $output "# arrival at that corner."
  puts $output "#"
  puts $output [format "#   %-12s %-10s %-10s %-10s %-10s %s" clock "slow" "slow mean" "fast" "fast mean" "register clock pin"]
  dict for {clock reference} $references {
    puts $output [format "#   %-12s %-10.3f %-10.3f %-10.3f %-10.3f %s" $clock [dict get $reference slow] \
      [dict get $reference slow_mean] [dict get $reference fast] [dict get $reference fast_mean] [dict get $reference pin]]
  }
  puts $output "#"
  puts $output "# The arrivals were measured on this layout with maximum RC at the slow corner and minimum RC"
  puts $output "# at the fast one."
}

set plain {}
foreach record $::handoff::records {
  lassign $record command file line arguments
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" ni $arguments} {
    set at [lsearch -exact $arguments -clock]
    if {$at >= 0} {
      dict set plain [lindex $arguments $at+1] 1
    }
  }
}
if {[dict size $plain]} {
  puts $output "#"
  puts $output "# Port delays on [join [lsort [dict keys $plain]] {, }] count from the clock's edge at its source"
  puts $output "# pin, since no register of this level runs on it."
}

# A blank line between two commands of the project's file stays as well.
set emitted {}
set previous {}
foreach record $::handoff::records {
  lassign $record command file line arguments
  set block [block_of $file $line]
  if {$block && ![dict exists $emitted $file $block]} {
    dict set emitted $file $block 1
    puts $output ""
    puts $output [join [dict get $blocks $file $block] \n]
  } elseif {[lindex $previous 0] eq $file && [lindex $previous 1] < $line
      && "" in [lmap text [lrange [dict get $sources $file] [lindex $previous 1] $line-2] {string trim $text}]} {
    puts $output ""
  }
  set previous [list $file $line]
  if {!$block && $command in $exceptions} {
    fail "$command at $file:$line has no comment to give its reason"
  }
  if {$block && $command in $exceptions && [llength [dict get $blocks $file $block]] < 2
      && [regexp {^# [A-Z0-9 ]+$} [lindex [dict get $blocks $file $block] 0]]} {
    fail "$command at $file:$line has a section heading but no reason"
  }
  puts $output [command_text $command $arguments]
}

puts $output ""
puts $output "# CLOCK TREE"
puts $output "# The tree is built, so every clock is propagated."
puts $output {set_propagated_clock [all_clocks]}
close $output
puts "standalone_sdc: $::env(SDC_OUT), [llength $::handoff::records] commands from $relative"
