# BRANCH BUFFERS FAR FROM THEIR DRIVER
# Sourced by the top's tree hook after clock_band::leaf_parents. The tree builder's repair of
# long clock wires can leave a repeater among the branch buffers (the buffers that drive leaf
# buffers), next to its leaves but far from the buffer that drives it, and one stage deeper than
# the other branch buffers. In release 1.2.3's top, wire3242 stood 773 um from its driver
# clkbuf_5_8_0_meas_clock; its six leaves were 0.27 ns after the top's median at the tree stage,
# and 32 of their sinks ended up to 10 ps after the top's band in flat timing.
# The depth of a buffer is the number of buffers from the clock mux down to it, and D is the
# depth that most branch buffers have. A branch buffer at depth D or deeper that stands more than
# max_distance from its driver moves to the nearest buffer of depth D-1 that has fewer than
# max_loads loads and lies at least 50 um nearer. A repeater at depth D+1 so loses its extra
# stage, and every other branch buffer keeps its depth. The partition's tree hook does not read
# this file.
proc clock_band::depth {inst} {
  set depth 0
  while {$inst ne "NULL" && [is_buffer $inst]} {
    incr depth
    set inst [driver_of [$inst findITerm A]]
  }
  return $depth
}

proc clock_band::lift_branches {clock max_loads max_distance} {
  set parents {}
  foreach entry [arrivals $clock] {
    set leaf [driver_of [sta::sta_to_db_pin [lindex $entry 0]]]
    if {$leaf eq "NULL" || ![is_buffer $leaf]} {
      continue
    }
    set parent [driver_of [$leaf findITerm A]]
    if {$parent eq "NULL" || ![is_buffer $parent]} {
      continue
    }
    dict set parents [$parent getName] $parent
  }
  set depths {}
  set counts {}
  dict for {name parent} $parents {
    set depth [depth $parent]
    dict set depths $name $depth
    dict incr counts $depth
  }
  set usual 0
  set most 0
  dict for {depth count} $counts {
    if {$count > $most} {
      set usual $depth
      set most $count
    }
  }
  puts "clock band: branch buffers by depth: $counts, usual depth $usual"

  # Candidates: the buffers of depth D-1 above the branch buffers, that is in the clock's tree.
  set candidates {}
  set loads {}
  dict for {name parent} $parents {
    set inst [driver_of [$parent findITerm A]]
    while {$inst ne "NULL" && [is_buffer $inst]} {
      if {[depth $inst] == $usual - 1} {
        dict set candidates [$inst getName] $inst
        dict set loads [$inst getName] [load_count $inst]
        break
      }
      set inst [driver_of [$inst findITerm A]]
    }
  }
  puts "clock band: [dict size $candidates] buffers of depth [expr {$usual - 1}]"

  # Farthest first.
  set order {}
  dict for {name parent} $parents {
    set driver [driver_of [$parent findITerm A]]
    if {$driver eq "NULL" || ![is_buffer $driver] || [dict get $depths $name] < $usual} {
      continue
    }
    set d [distance [location $parent] [location $driver]]
    if {$d > $max_distance} {
      lappend order [list $parent $d]
    }
  }
  set lifted 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry parent far
    set current [driver_of [$parent findITerm A]]
    set best "NULL"
    set best_distance [expr {$far - 50.0}]
    dict for {name candidate} $candidates {
      set d [distance [location $parent] [location $candidate]]
      if {[dict get $loads $name] < $max_loads && $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne "NULL" && $best ne $current} {
      puts [format "clock band: branch buffer %s (depth %d) moves from %s, %.0f um away, to %s, %.0f um away" \
        [$parent getName] [dict get $depths [$parent getName]] [$current getName] $far [$best getName] $best_distance]
      set input [$parent findITerm A]
      $input disconnect
      $input connect [[$best findITerm X] getNet]
      if {[dict exists $loads [$current getName]]} {
        dict incr loads [$current getName] -1
      }
      dict incr loads [$best getName]
      incr lifted
    }
  }
  estimate_parasitics -placement
  puts "clock band: $lifted branch buffers moved to a nearer driver"

  # LATE BRANCHES
  # A branch buffer that leaf_parents had to hang far from its driver, because no buffer of
  # depth D-1 stands nearer, keeps its leaves late: on the placement of release 1.2.4's netlist,
  # clkbranch3980, 762 um from clkbuf_3_0_2_meas_clock, put its boundary registers 0.19 ns after
  # the top's median. With a limit of 0.1 ns, the first clean build of commit df8d6cb left 14 of
  # the top's sinks up to 1 ps after the top's band in flat timing (boundary registers of
  # partitions 2 and 3); with 0.05 ns a trial of the same netlist moved one more branch buffer
  # and ended 26 ps inside it. A branch buffer whose sinks' mean lies more than late_limit after the median
  # tries each buffer of depth D-1 or D-2 above the branch buffers that has a free load, on the
  # placement estimate, and keeps the one that brings its sinks' mean nearest the median, if that
  # gains more than 0.03 ns. A driver one stage higher gives up a stage for its longer wire.
  set late_limit 0.05
  set ranks {}
  dict for {name parent} $parents {
    set inst [driver_of [$parent findITerm A]]
    while {$inst ne "NULL" && [is_buffer $inst]} {
      set depth [depth $inst]
      if {$depth == $usual - 1 || $depth == $usual - 2} {
        dict set ranks [$inst getName] $inst
        dict set loads [$inst getName] [load_count $inst]
      }
      set inst [driver_of [$inst findITerm A]]
    }
  }
  set centre [median [arrivals $clock]]
  set rehung 0
  dict for {name parent} $parents {
    if {[dict get $depths $name] < $usual} {
      continue
    }
    set pins [lmap iterm [below $parent] {sta::find_pin $iterm}]
    if {![llength $pins]} {
      continue
    }
    sta::worst_slack_cmd max
    set times [lmap pin $pins {arrival $pin $clock}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean <= $centre + $late_limit} {
      continue
    }
    set input [$parent findITerm A]
    set current [driver_of $input]
    set best $current
    set best_miss [expr {abs($mean - $centre)}]
    set start_miss $best_miss
    dict for {candidate_name candidate} $ranks {
      if {$candidate_name eq [$current getName] || [dict get $loads $candidate_name] >= $max_loads} {
        continue
      }
      $input disconnect
      $input connect [[$candidate findITerm X] getNet]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set times [lmap pin $pins {arrival $pin $clock}]
      set miss [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $centre)}]
      if {$miss < $best_miss} {
        set best $candidate
        set best_miss $miss
      }
    }
    if {$best ne $current && $best_miss < $start_miss - 0.03} {
      set chosen $best
    } else {
      set chosen $current
    }
    $input disconnect
    $input connect [[$chosen findITerm X] getNet]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [lmap pin $pins {arrival $pin $clock}]
    set after [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$chosen ne $current} {
      dict incr loads [$chosen getName]
      if {[dict exists $loads [$current getName]]} {
        dict incr loads [$current getName] -1
      }
      incr rehung
      puts [format "clock band: late branch %s moves from %s to %s (depth %d), sinks' mean %.3f to %.3f ns (median %.3f)" \
        $name [$current getName] [$chosen getName] [depth $chosen] $mean $after $centre]
    } else {
      puts [format "clock band: late branch %s stays on %s, sinks' mean %.3f ns (median %.3f)" $name [$current getName] $after $centre]
    }
  }
  puts "clock band: $rehung late branches moved"

  # The latest sinks after the move, with their leaf and branch buffers.
  set sinks [lsort -real -decreasing -index 2 [arrivals $clock]]
  foreach entry [lrange $sinks 0 7] {
    set leaf [driver_of [sta::sta_to_db_pin [lindex $entry 0]]]
    set parent [expr {$leaf eq "NULL" ? "NULL" : [driver_of [$leaf findITerm A]]}]
    puts [format "clock band: late sink %s %.3f ns, leaf %s, branch %s (depth %s)" [lindex $entry 1] [lindex $entry 2] \
      [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}] [expr {$parent eq "NULL" ? "-" : [$parent getName]}] \
      [expr {$parent eq "NULL" ? "-" : [depth $parent]}]]
  }
}
