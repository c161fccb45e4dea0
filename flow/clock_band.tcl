# Both levels' tree hooks source this after the tree builder and before timing repair. Arrivals
# are the slow corner's, nominal, on placement estimates.

namespace eval clock_band {
  variable buffer_cell sg13g2_buf_16
  variable stage_ns 0.12
  variable added 0
  variable removed 0
}

proc clock_band::is_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc clock_band::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The tree builder's dummy loads are buffers whose output drives nothing.
proc clock_band::drives_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Flop clock pins and SRAM clock pins. Clock gates pass the clock on, so they are no sinks.
proc clock_band::sinks {} {
  set found {}
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */?_CLK]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_gate $inst]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# The latest rising arrival of one clock at a pin, in ns, or an empty string. Several clocks
# can reach a pin through the clock muxes, so the paths are read one by one.
proc clock_band::arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Sink arrivals of one clock, as a list of {pin name arrival}, for sinks that the clock reaches.
proc clock_band::arrivals {clock} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin [sinks] {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    lappend result [list $pin [[sta::sta_to_db_pin $pin] getName] $time]
  }
  return $result
}

proc clock_band::median {arrivals} {
  set values [lsort -real [lmap entry $arrivals {lindex $entry 2}]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc clock_band::summary {label arrivals centre half} {
  set values [lsort -real [lmap entry $arrivals {lindex $entry 2}]]
  set outside 0
  foreach value $values {
    if {abs($value - $centre) > $half} {
      incr outside
    }
  }
  puts [format "clock band %s: %d sinks, %.3f to %.3f ns, median %.3f, band %.3f to %.3f, %d outside" $label \
    [llength $values] [lindex $values 0] [lindex $values end] [median $arrivals] \
    [expr {$centre - $half}] [expr {$centre + $half}] $outside]
  return $outside
}

# LEAF BUFFERS
# The tree builder hangs a few sinks on a buffer that also drives lower buffers, one or two
# stages early. The sinks of such a net move behind a leaf buffer of their own at their centre.
proc clock_band::leaf_buffers {clock} {
  variable buffer_cell
  variable added
  set block [ord::get_db_block]
  set nets {}
  foreach entry [arrivals $clock] {
    set iterm [sta::sta_to_db_pin [lindex $entry 0]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend nets [$net getName] $iterm
    }
  }
  set count 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set mixed 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]] && [drives_load [$load getInst]]} {
        set mixed 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && !$mixed && ([is_buffer [$driver getInst]] || [is_gate [$driver getInst]])} {
      continue
    }
    if {$driver eq "NULL" && !$mixed} {
      continue
    }
    set x 0.0
    set y 0.0
    set loads {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend loads [sta::find_pin [$iterm getName]]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $iterms] / $units}]
    set y [expr {$y / [llength $iterms] / $units}]
    insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name clkleaf -net_name clkleaf_net
    incr count
    incr added
  }
  puts "clock band: $count leaf buffers added on $clock"
}

# SUBTREES
# The sinks below every buffer and gate, as a dict of instance name to sink pin names.
proc clock_band::below {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[is_buffer $next] || ([is_gate $next] && [[$load getMTerm] getName] eq "CLK")} {
        lappend found {*}[below $next]
      } elseif {[string match *CLK [[$load getMTerm] getName]]} {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

proc clock_band::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

proc clock_band::input_of {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# A buffer taken out of the tree: its loads go to its input net. remove_buffers strips every
# buffer of the design when its argument is empty, so the cell is looked up first.
proc clock_band::remove_buffer {inst} {
  variable removed
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "clock band: no instance [$inst getName]"
  }
  remove_buffers [list $cell]
  incr removed
}

# BAND REPAIR
# A sink above the band loses the balancing buffer nearest to it whose whole subtree may move
# one stage earlier. A sink below the band gets a buffer ahead of the largest group around
# it that may move one stage later without passing limit: its clock gate, its leaf, or the
# sink alone.
proc clock_band::repair {clock centre half limit rounds} {
  variable buffer_cell
  variable stage_ns
  variable added
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set times {}
    foreach entry [arrivals $clock] {
      dict set times [lindex $entry 1] [lindex $entry 2]
    }
    set late {}
    set early {}
    dict for {name time} $times {
      if {$time > $centre + $half} {
        lappend late [list $name $time]
      } elseif {$time < $centre - $half} {
        lappend early [list $name $time]
      }
    }
    puts [format "clock band round %d: %d late, %d early" $round [llength $late] [llength $early]]
    if {![llength $late] && ![llength $early]} {
      return 1
    }
    set touched {}

    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry name time
      set inst [driver_of [$block findITerm $name]]
      set chain {}
      while {$inst ne "NULL" && ([is_buffer $inst] || [is_gate $inst])} {
        lappend chain $inst
        set inst [driver_of [input_of $inst]]
      }
      foreach inst $chain {
        if {[dict exists $touched [$inst getName]]} {
          break
        }
        if {![string match delaybuf* [$inst getName]]} {
          continue
        }
        set stage [expr {[arrival [sta::find_pin [$inst getName]/X] $clock] - [arrival [sta::find_pin [$inst getName]/A] $clock]}]
        # Only the band's sinks decide. An SRAM's BIST clock pins hang on its macro tree beside
        # its functional clock pins but are no sinks of the band; counted at the centre, they
        # kept every balancing buffer ahead of the sum SRAM's port B clock in release 1.2.1.
        set under {}
        foreach pin [below $inst] {
          if {[dict exists $times $pin]} {
            lappend under [dict get $times $pin]
          }
        }
        if {![llength $under]} {
          continue
        }
        set latest [tcl::mathfunc::max {*}$under]
        set earliest [tcl::mathfunc::min {*}$under]
        if {$latest - $stage <= $centre + $half && $earliest - $stage >= $centre - $half} {
          foreach pin [below $inst] {
            dict set touched $pin 1
          }
          dict set touched [$inst getName] 1
          remove_buffer $inst
          break
        }
      }
    }

    foreach entry [lsort -real -index 1 $early] {
      lassign $entry name time
      if {[dict exists $touched $name]} {
        continue
      }
      set sink [$block findITerm $name]
      set leaf [driver_of $sink]
      set groups {}
      set gate "NULL"
      set inst $leaf
      while {$inst ne "NULL" && ([is_buffer $inst] || [is_gate $inst])} {
        if {[is_gate $inst]} {
          set gate $inst
          break
        }
        set inst [driver_of [input_of $inst]]
      }
      if {$gate ne "NULL"} {
        lappend groups [list [input_of $gate] [below $gate]]
      }
      if {$leaf ne "NULL" && [is_buffer $leaf]} {
        lappend groups [list [input_of $leaf] [below $leaf]]
      }
      # A sink alone gets a buffer only where it has no sibling, which would then share a net
      # with a tree buffer, above the leaf level.
      set siblings 0
      foreach load [[$sink getNet] getITerms] {
        if {[$load isInputSignal] && $load ne $sink && !([is_buffer [$load getInst]] && ![drives_load [$load getInst]])} {
          incr siblings
        }
      }
      if {!$siblings} {
        lappend groups [list $sink [list $name]]
      }
      foreach group $groups {
        lassign $group input pins
        set under {}
        foreach pin $pins {
          if {[dict exists $times $pin]} {
            lappend under [dict get $times $pin]
          }
        }
        if {![llength $under] || [tcl::mathfunc::max {*}$under] + $stage_ns > $centre + $limit} {
          continue
        }
        if {[lsearch -exact [lmap pin $pins {dict exists $touched $pin}] 1] >= 0} {
          continue
        }
        lassign [$input getAvgXY] found x y
        set units [$block getDbUnitsPerMicron]
        set load [sta::find_pin [$input getName]]
        insert_buffer -load_pins [list $load] \
          -buffer_cell $buffer_cell -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clkband -net_name clkband_net
        incr added
        foreach pin $pins {
          dict set touched $pin 1
        }
        break
      }
    }
  }
  estimate_parasitics -placement
  return 0
}

# LEAF PARENTS
# The tree builder splits the sinks among its branches by count. On the top's long, narrow strip,
# whose sinks crowd about its centre, that hung leaf buffers up to 1.1 mm from their branch buffer
# (release 1.2.1: clkbuf_5_13__f_meas_clock at x = 1,520 um for leaves at 2,420 to 2,700 um),
# and their sinks came up to 0.22 ns after the top's median once routed. Each leaf moves to the
# nearest branch buffer of the level above it that has a free load, if that is nearer by more than
# 50 um, farthest leaves first. Leaves still farther than max_distance get a new branch buffer at
# their centre, driven by the nearest buffer two levels up that has a free load. A branch buffer
# left with dummy loads only is taken out with them. max_loads stays under the fanout limit of 8,
# since a branch buffer with eight spread leaves was itself the latest on the placement estimate.

proc clock_band::location {inst} {
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc clock_band::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_band::load_count {inst} {
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_band::leaf_parents {clock max_loads max_distance} {
  variable buffer_cell
  variable added
  variable removed
  set leaves {}
  set parents {}
  foreach entry [arrivals $clock] {
    set leaf [driver_of [sta::sta_to_db_pin [lindex $entry 0]]]
    if {$leaf eq "NULL" || ![is_buffer $leaf] || [dict exists $leaves [$leaf getName]]} {
      continue
    }
    set parent [driver_of [$leaf findITerm A]]
    if {$parent eq "NULL" || ![is_buffer $parent]} {
      continue
    }
    dict set leaves [$leaf getName] $leaf
    dict set parents [$parent getName] $parent
  }
  set grandparents {}
  dict for {name parent} $parents {
    set grandparent [driver_of [$parent findITerm A]]
    if {$grandparent ne "NULL" && [is_buffer $grandparent]} {
      dict set grandparents [$grandparent getName] $grandparent
    }
  }
  set loads {}
  foreach inst [concat [dict values $parents] [dict values $grandparents]] {
    dict set loads [$inst getName] [load_count $inst]
  }

  # Nearer branch buffers, farthest leaves first.
  set order {}
  dict for {name leaf} $leaves {
    lappend order [list $leaf [distance [location $leaf] [location [driver_of [$leaf findITerm A]]]]]
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry leaf best_distance
    set current [driver_of [$leaf findITerm A]]
    set best $current
    dict for {name parent} $parents {
      set d [distance [location $leaf] [location $parent]]
      if {[dict get $loads $name] < $max_loads && $d < $best_distance - 50.0} {
        set best $parent
        set best_distance $d
      }
    }
    if {$best ne $current} {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect [[$best findITerm X] getNet]
      dict incr loads [$current getName] -1
      dict incr loads [$best getName]
      incr moved
    }
  }
  estimate_parasitics -placement

  # New branch buffers for the leaves still far away, each with the far leaves near the farthest.
  set far {}
  dict for {name leaf} $leaves {
    set d [distance [location $leaf] [location [driver_of [$leaf findITerm A]]]]
    if {$d > $max_distance} {
      lappend far [list $leaf $d]
    }
  }
  set far [lmap entry [lsort -real -decreasing -index 1 $far] {lindex $entry 0}]
  set created 0
  while {[llength $far]} {
    set seed [lindex $far 0]
    set group [list $seed]
    set rest {}
    foreach leaf [lrange $far 1 end] {
      if {[llength $group] < $max_loads && [distance [location $seed] [location $leaf]] <= $max_distance / 2.0} {
        lappend group $leaf
      } else {
        lappend rest $leaf
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach leaf $group {
      lassign [location $leaf] leaf_x leaf_y
      set x [expr {$x + $leaf_x / [llength $group]}]
      set y [expr {$y + $leaf_y / [llength $group]}]
    }
    set source "NULL"
    set source_distance 1e9
    dict for {name grandparent} $grandparents {
      set d [distance [list $x $y] [location $grandparent]]
      if {[dict get $loads $name] < $max_loads && $d < $source_distance} {
        set source $grandparent
        set source_distance $d
      }
    }
    if {$source eq "NULL"} {
      puts "clock band: no free branch above [llength $group] far leaves"
      break
    }
    # The first leaf goes to the source's net, and insert_buffer puts the new branch buffer
    # between them; the source's load count is then one more, and the others join the buffer.
    set first [$seed findITerm A]
    dict incr loads [[driver_of $first] getName] -1
    $first disconnect
    $first connect [[$source findITerm X] getNet]
    dict incr loads [$source getName]
    estimate_parasitics -placement
    insert_buffer -load_pins [list [sta::find_pin [$first getName]]] -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name clkbranch -net_name clkbranch_net
    set branch [driver_of $first]
    dict set parents [$branch getName] $branch
    dict set loads [$branch getName] 1
    foreach leaf [lrange $group 1 end] {
      set input [$leaf findITerm A]
      dict incr loads [[driver_of $input] getName] -1
      $input disconnect
      $input connect [[$branch findITerm X] getNet]
      dict incr loads [$branch getName]
    }
    estimate_parasitics -placement
    incr created
    incr added
  }

  # Branch buffers left with dummy loads only. The netlist is edited through the timer's
  # commands, which keep the parasitic estimates consistent.
  set emptied 0
  dict for {name parent} $parents {
    set real 0
    set dummies {}
    foreach iterm [[[$parent findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]] && ![drives_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr real
      }
    }
    if {$real} {
      continue
    }
    set net [[[$parent findITerm X] getNet] getName]
    foreach dummy $dummies {
      delete_instance [get_cells [$dummy getName]]
    }
    delete_instance [get_cells [$parent getName]]
    delete_net [get_nets $net]
    incr emptied
    incr removed
  }
  estimate_parasitics -placement
  puts "clock band: $moved leaves moved to a nearer branch, $created branch buffers added, $emptied taken out"
}
