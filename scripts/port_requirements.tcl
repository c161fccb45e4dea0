# PORT REQUIREMENTS
# For each clock on a clock port, with every other clock held apart: the setup and hold
# requirement of each data input at its pin, and the latest and earliest delay to each output,
# for rising and falling data, in ns from the clock's edge at its port. Inputs are ideal and
# outputs keep the load that the session set. The result is a dict keyed by port and clock.
proc port_requirements {} {
  set clock_ports {}
  set references {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        lappend references [list $clock [get_full_name $source]]
      }
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # Paths between clocks are left out, as in the timing model.
  set groups {}
  foreach clock [all_clocks] {
    lappend groups -group [list [get_name $clock]]
  }
  set_clock_groups -asynchronous -name port_requirements {*}$groups

  set figures {}
  foreach reference $references {
    lassign $reference clock clock_port
    set period [get_property $clock period]
    # Inputs and outputs are measured apart, so that a path from an input straight to an
    # output counts for neither, as in the model, where it is an arc of its own. A delay is
    # removed only by naming its clock.
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set values [port_slacks $port]
      if {[llength $values]} {
        dict set figures [list [get_full_name $port] $clock_port] [list \
          {*}[lmap slack [lrange $values 0 1] {offset $period -1 $slack}] \
          {*}[lmap slack [lrange $values 2 3] {offset 0 -1 $slack}]]
      }
    }
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      set values [port_slacks $port]
      if {[llength $values]} {
        dict set figures [list [get_full_name $port] $clock_port] [list \
          {*}[lmap slack [lrange $values 0 1] {offset $period -1 $slack}] \
          {*}[lmap slack [lrange $values 2 3] {offset 0 1 $slack}]]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  unset_clock_groups -asynchronous -name port_requirements
  return $figures
}

# BASE + SIGN * SLACK, or empty for an empty slack.
proc offset {base sign slack} {
  if {$slack eq ""} {
    return ""
  }
  return [expr {$base + $sign * $slack}]
}

# Slacks of a port as setup rise, setup fall, hold rise and hold fall, each left empty where no
# path of the current clock passes the port with that edge (the asserting edge of a reset),
# or nothing where no path passes it at all.
proc port_slacks {port} {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
      lappend slacks {}
    } else {
      lappend slacks $slack
    }
  }
  if {[lsearch -not -exact $slacks {}] < 0} {
    return {}
  }

  # A port that reaches nothing reads a slack of 0, so its paths are counted then.
  if {[lsearch -exact $slacks 0.000000] >= 0 || [lsearch -exact $slacks 0] >= 0} {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $ends $port -path_delay min_max]]} {
      return {}
    }
  }
  return $slacks
}

# CORRECTED VIEW
# write_timing_model leaves out set_timing_derate and on-chip variation, and takes one table
# for both early and late delays. The level above derates the block's delay arcs by its own 5%,
# which is exactly what the block's paths get flat, so the delay arcs stay nominal. It does not
# derate check arcs, so each setup and hold value is measured here with the session's derates.
#
# The command sets its loads after the parasitics are read, so its clock-to-output tables leave
# out the wire between the block's last cell and the pin (75 ps on scan_out[0] of the top at the
# slow corner). Each table is moved so that at the given load, else at its first one, it reads
# the mean of the late and early delay measured with derates. That is the nominal delay where
# late and early differ by the derates alone, and the one table errs by half of any further
# difference each way.
#
# Without derates the measurement must give at least the model's own value, so that it is known
# to see every path that the model saw. Where it gives more, the model missed a path or a wire.
# The view is written only when every value is found.
proc correct_view {model view load reload} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel

  if {$load eq ""} {
    foreach line $lines {
      if {[regexp {^\s*index_1\("([^,"]+)} $line -> load]} {
        break
      }
    }
  }
  if {$load eq ""} {
    error "$model has no delay table"
  }
  # A load set after the parasitics is timed wrongly until they are read again.
  set_load $load [all_outputs]
  uplevel #0 $reload
  set derated [port_requirements]
  unset_timing_derate
  set nominal [port_requirements]

  set pin ""
  set related ""
  set kind ""
  set edge ""
  set loads {}
  set counts {check 0 delay 0}
  set changes {check 0.0 delay 0.0}
  set notes {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set kind ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set edge ""
      switch $type {
        setup_rising {
          set kind setup
        }
        hold_rising {
          set kind hold
        }
        rising_edge {
          set kind delay
        }
        combinational - min_clock_tree_path - max_clock_tree_path {
          set kind ""
        }
        default {
          error "$model: $pin has a $type arc, which is not measured"
        }
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$kind in {setup hold} && $template ne "scalar"} {
        error "$model: $pin has a $kind table on $template, not a scalar"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*\w+\(.*\{} $line]} {
      set edge ""
    } elseif {$kind eq "delay" && $edge ne "" && [regexp {^\s*index_1\("([^"]+)"} $line -> text]} {
      set loads [split [string map {" " ""} $text] ,]
    } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head text tail]} {
      set key [list $pin $related]
      set index [expr {($kind eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
      if {![dict exists $nominal $key] || [lindex [dict get $nominal $key] $index] eq ""} {
        error "$model: no $edge path measured between $pin and the clock on $related for its $kind arc"
      }
      set measured [lindex [dict get $nominal $key] $index]
      set values [split [string map {" " ""} $text] ,]
      set value [lindex $values 0]
      if {$kind eq "delay"} {
        set value [at_load $loads $values $load]
      }
      if {$measured < $value - 0.002} {
        error "$model: $pin $kind $edge on $related is $value in the model and $measured as measured"
      }
      if {$measured > $value + 0.002} {
        lappend notes [format "%s %s %s on %s measured %.4f for %.4f" $pin $kind $edge $related $measured $value]
      }
      if {$kind eq "delay"} {
        set late [lindex [dict get $derated $key] $index]
        set early [lindex [dict get $derated $key] [expr {$index + 2}]]
        if {$late eq "" || $early eq ""} {
          error "$model: no late and early $edge path measured from the clock on $related to $pin"
        }
        set shift [expr {($late + $early) / 2.0 - $value}]
        set values [lmap entry $values {format %.5f [expr {$entry + $shift}]}]
        set category delay
      } else {
        set derated_value [lindex [dict get $derated $key] $index]
        set shift [expr {$derated_value - $value}]
        set values [list [format %.5f $derated_value]]
        set category check
      }
      set line "$head[join $values ,]$tail"
      dict incr counts $category
      dict set changes $category [expr {max([dict get $changes $category], abs($shift))}]
      set edge ""
    }
    lappend output $line
  }
  if {[dict get $counts check] == 0} {
    error "$model: no check arc found"
  }

  set channel [open $view w]
  puts -nonewline $channel [join $output \n]
  close $channel
  file delete $model
  puts [format "correct_view: %s, %d check values derated (largest change %.4f ns), %d delay tables moved (largest %.4f ns)" \
    [file tail $view] [dict get $counts check] [dict get $changes check] [dict get $counts delay] [dict get $changes delay]]
  if {[llength $notes]} {
    puts "correct_view: [llength $notes] values of the model were lenient, each listed below"
  }
  foreach note $notes {
    puts "  lenient: $note ns"
  }
}

# A delay table at one load, linear between its points and beyond its ends.
proc at_load {loads values load} {
  if {[llength $loads] < 2 || [llength $loads] != [llength $values]} {
    error "a delay table of [llength $values] values on [llength $loads] loads"
  }
  set at 1
  while {$at < [llength $loads] - 1 && $load > [lindex $loads $at]} {
    incr at
  }
  set low [lindex $loads $at-1]
  set high [lindex $loads $at]
  set below [lindex $values $at-1]
  set above [lindex $values $at]
  return [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
}
