proc fail {message} {
  puts "FAIL handoff_check: $message"
  exit 1
}

if {[llength $argv] != 6} {
  fail "usage: compare_timing.tcl PROJECT_FOLDER HANDOFF_FOLDER LEVELS MODES CORNERS TOLERANCE_NS"
}
lassign $argv project_folder handoff_folder levels modes corners tolerance

proc slack_line {log} {
  if {![file exists $log]} {
    return [list missing "$log not found"]
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^slack \S+ \S+ \S+ \S+ setup (\S+) hold (\S+)$} $text -> setup hold]} {
    return [list found $setup $hold]
  }
  if {[regexp -line {^FAIL .*$} $text line]} {
    return [list missing $line]
  }
  return [list missing "no result in $log"]
}

# The timer's own copy of the constraints, with the reference pins left out: they may differ
# between the two SDCs, whose slack then shows what that costs.
proc constraint_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    regsub {^current_design .*} $line {} line
    lappend lines [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {}]
  }
  close $channel
  return [lsort $lines]
}

# TABLE
set failures {}
set compared 0
puts [format "%-12s %-8s %-6s %15s %15s %9s %15s %15s %9s" level mode corner "setup project" "setup hand-off" diff "hold project" "hold hand-off" diff]
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set project_stem $project_folder/${level}_${mode}_${corner}_project
      set handoff_stem $handoff_folder/${level}_${mode}_${corner}_handoff
      lassign [slack_line $project_stem.log] project_state project_setup project_hold
      lassign [slack_line $handoff_stem.log] handoff_state handoff_setup handoff_hold
      if {$project_state ne "found" || $handoff_state ne "found"} {
        puts [format "%-12s %-8s %-6s %s" $level $mode $corner "not timed"]
        foreach state [list $project_state $handoff_state] detail [list $project_setup $handoff_setup] kind {project hand-off} {
          if {$state ne "found"} {
            lappend failures "$level $mode $corner, $kind SDC: $detail"
          }
        }
        continue
      }
      set setup_diff [expr {$handoff_setup - $project_setup}]
      set hold_diff [expr {$handoff_hold - $project_hold}]
      puts [format "%-12s %-8s %-6s %15.4f %15.4f %+9.4f %15.4f %15.4f %+9.4f" $level $mode $corner \
        $project_setup $handoff_setup $setup_diff $project_hold $handoff_hold $hold_diff]
      incr compared
      foreach check {setup hold} difference [list $setup_diff $hold_diff] {
        if {abs($difference) > $tolerance} {
          lappend failures [format "%s %s %s: %s slack differs by %+.4f ns, over %.3f ns" $level $mode $corner $check $difference $tolerance]
        }
      }

      # CONSTRAINTS
      foreach stem [list $project_stem $handoff_stem] {
        if {![file exists $stem.sdc]} {
          lappend failures "$level $mode $corner: $stem.sdc not found"
        }
      }
      if {![file exists $project_stem.sdc] || ![file exists $handoff_stem.sdc]} {
        continue
      }
      set project [constraint_lines $project_stem.sdc]
      set handoff [constraint_lines $handoff_stem.sdc]
      set missing {}
      set added {}
      foreach line $project {
        if {[lsearch -sorted -exact $handoff $line] < 0} {
          lappend missing $line
        }
      }
      foreach line $handoff {
        if {[lsearch -sorted -exact $project $line] < 0} {
          lappend added $line
        }
      }
      if {[llength $missing] || [llength $added]} {
        lappend failures "$level $mode $corner: the hand-off SDC lacks [llength $missing] and adds [llength $added] of the timer's\
          [llength $project] constraint lines, first [lindex [concat $missing $added] 0]"
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL handoff_check: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS handoff_check: $compared combinations of level, mode and corner, setup and hold within $tolerance ns and the same constraints but for the reference pins"
