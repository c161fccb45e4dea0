source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
package require json

# FUNCTIONAL ECO ON THE RELEASED TOP
# scripts/eco_plan.py compares the netlist of the patched RTL with the one that the release
# was laid out from, and lists the endpoints whose function changed with the cells of their
# new cones. This stage builds those cones into the released database, stitches new flops
# into the scan chains, removes what no longer drives anything, places the new cells with
# every start cell locked, and routes the touched nets again.

set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel
set_propagated_clock [all_clocks]

# PARASITICS
# As in the hold stage: extracted, and scaled to sign-off's RC corners.
set spef $::env(RESULTS_DIR)/6_0_start.spef
proc read_corner_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "functional eco: no C_UNIT line in $spef"
    }
    set channel [open $spef.$corner w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef.$corner
  }
}

proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "functional eco %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Extraction drops the router's patches from the wires in the database, after which the router
# can no longer read back the kept wires, so it runs only once the database is written. The
# start's timing is the release's sign-off.

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set touched_nets {}
set added {}
# The start holds a few nets over the Liberty fanout limit that sign-off passes; no more may come.
report_check_types -max_fanout -violators
set start_fanout [sta::max_fanout_violation_count]

global_route -start_incremental

# NEW FLOPS
foreach entry [dict get $plan new_sequential] {
  set name [dict get $entry name]
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "functional eco: cannot add the flop $name"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
}

# The net that a reference of the plan names in the database. The kit's cells allow a fanout
# of 8, so a signal takes the new pin on the net of its own buffer tree with the fewest loads,
# and design repair below splits any net that still drives too many. A clock takes a leaf net
# of its own tree with room for the sink, the nearest to the flop whose clock the plan names.
set fanout_limit 8
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}
proc clock_root {net} {
  while 1 {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc roomy_net {root} {
  global fanout_limit
  set best $root
  foreach net [buffer_tree $root] {
    if {[load_count $net] < [load_count $best]} {
      set best $net
    }
  }
  return $best
}
proc clock_leaf {sibling} {
  global block fanout_limit
  set own [[$sibling findITerm CLK] getNet]
  if {[load_count $own] < $fanout_limit - 1} {
    return $own
  }
  set root [clock_root $own]
  set origin [$sibling getLocation]
  set best "NULL"
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] >= $fanout_limit - 1} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [clock_root $net] ne $root} {
      continue
    }
    set location [$driver getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "functional eco: no leaf net of the clock tree of [$sibling getName] with room for a sink"
  }
  return $best
}
proc plan_net {source} {
  global block db touched_nets added
  switch [dict get $source kind] {
    leaf {
      set inst [$block findInst [dict get $source instance]]
      if {$inst eq "NULL"} {
        error "functional eco: no instance [dict get $source instance] in the database"
      }
      set iterm [$inst findITerm [dict get $source pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[dict get $source instance]_[dict get $source pin]"]
        $iterm connect $net
      }
      set net [roomy_net $net]
    }
    clock {
      set inst [$block findInst [dict get $source instance]]
      if {$inst eq "NULL"} {
        error "functional eco: no instance [dict get $source instance] in the database"
      }
      set net [clock_leaf $inst]
    }
    port {
      set net [roomy_net [[$block findBTerm [dict get $source name]] getNet]]
    }
    cell {
      set net [$block findNet [dict get $source net]]
    }
    constant {
      set value [dict get $source value]
      set net [$block findNet eco_tie_$value]
      if {$net eq "NULL"} {
        set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [$db findMaster $cell] eco_tie_$value]
        lappend added eco_tie_$value
        set net [odb::dbNet_create $block eco_tie_$value]
        [$tie findITerm $pin] connect $net
      }
    }
  }
  if {$net eq "NULL"} {
    error "functional eco: no net for $source"
  }
  dict set touched_nets [$net getName] 1
  return $net
}

# NEW CONES
# Every cell and its output net first, so that the inputs can be joined in any order.
foreach entry [dict get $plan cells] {
  set name [dict get $entry name]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $entry master]] $name]
  if {$inst eq "NULL"} {
    error "functional eco: cannot add the cell $name"
  }
  lappend added $name
  dict for {pin net_name} [dict get $entry outputs] {
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched_nets $net_name 1
  }
}
foreach entry [dict get $plan cells] {
  set inst [$block findInst [dict get $entry name]]
  dict for {pin source} [dict get $entry inputs] {
    [$inst findITerm $pin] connect [plan_net $source]
  }
}
# A new flop's reset and other inputs that come straight from a port or a held flop take the
# net that the same pin of its clock's flop uses, where that net carries the same signal, so
# that both see the same delay from the pin (the reset's removal check in particular).
set sibling_of {}
foreach entry [dict get $plan connections] {
  if {[dict get $entry source kind] eq "clock"} {
    dict set sibling_of [dict get $entry instance] [dict get $entry source instance]
  }
}
set endpoints 0
foreach entry [dict get $plan connections] {
  set source [dict get $entry source]
  set net "NULL"
  if {[dict exists $entry instance] && [dict exists $sibling_of [dict get $entry instance]]
      && [dict get $source kind] in {port leaf}} {
    set sibling [$block findInst [dict get $sibling_of [dict get $entry instance]]]
    set candidate [[$sibling findITerm [dict get $entry pin]] getNet]
    if {[dict get $source kind] eq "port"} {
      set root [[$block findBTerm [dict get $source name]] getNet]
    } else {
      set root [[[$block findInst [dict get $source instance]] findITerm [dict get $source pin]] getNet]
    }
    if {$candidate ne "NULL" && $root ne "NULL" && [lsearch -exact [buffer_tree $root] $candidate] >= 0
        && [load_count $candidate] < $fanout_limit} {
      set net $candidate
      dict set touched_nets [$net getName] 1
    }
  }
  if {$net eq "NULL"} {
    set net [plan_net $source]
  }
  if {[dict exists $entry port]} {
    set term [$block findBTerm [dict get $entry port]]
  } else {
    set term [[$block findInst [dict get $entry instance]] findITerm [dict get $entry pin]]
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $term disconnect
  }
  $term connect $net
  incr endpoints
}
puts "functional eco: [llength [dict get $plan cells]] cells in the new cones, $endpoints endpoints joined to them"

# SCAN
# A new flop takes the scan enable of the flop whose clock it shares and follows it in its
# chain, ahead of whatever that flop's scan output fed: the next flop's SCD or a scan_out pin,
# after any buffers on the link.
set scan_passes {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
# The output net of a cell that passes scan data on, or NULL.
proc pass_output {inst} {
  global scan_passes
  foreach pattern $scan_passes {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      foreach pin {X Y} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return "NULL"
}
proc scan_successor {net} {
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
        continue
      }
      set output [pass_output [$iterm getInst]]
      if {$output ne "NULL" && [scan_link $output]} {
        lappend next [list pass $output]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next $bterm
      }
    }
    if {[llength $next] != 1} {
      error "functional eco: the scan link on [$net getName] has [llength $next] successors"
    }
    set next [lindex $next 0]
    if {[lindex $next 0] eq "pass"} {
      set net [lindex $next 1]
      continue
    }
    return [list $net $next]
  }
}
# A net that carries a scan link leads to an SCD pin or a scan_out pin, through pass cells.
proc scan_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
    set output [pass_output [$iterm getInst]]
    if {$output ne "NULL" && [scan_link $output]} {
      return 1
    }
  }
  return 0
}

set clock_like {}
foreach entry [dict get $plan connections] {
  if {[dict get $entry source kind] eq "clock"} {
    dict set clock_like [dict get $entry instance] [dict get $entry source instance]
  }
}
set stitched {}
foreach entry [dict get $plan new_sequential] {
  set name [dict get $entry name]
  set flop [$block findInst $name]
  if {[$flop findITerm SCD] eq "NULL"} {
    continue
  }
  set previous [dict get $clock_like $name]
  if {[dict exists $stitched $previous]} {
    set previous [dict get $stitched $previous]
  }
  set previous_flop [$block findInst $previous]
  set enable [[$previous_flop findITerm SCE] getNet]
  [$flop findITerm SCE] connect $enable
  dict set touched_nets [$enable getName] 1
  lassign [scan_successor [[$previous_flop findITerm Q] getNet]] link successor
  [$flop findITerm SCD] connect $link
  dict set touched_nets [$link getName] 1
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $q
  }
  $successor disconnect
  $successor connect $q
  dict set touched_nets [$q getName] 1
  # The next new flop on the same clock follows this one.
  dict set stitched [dict get $clock_like $name] $name
  puts "functional eco: $name stitched after $previous"
}

# The top's chains are traced again from their pins for the chain report.
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
foreach index {32 33 34} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_successor $net] link next
    if {[string match *dbBTerm* $next]} {
      break
    }
    lappend flops [[$next getInst] getName]
    set net [[[$next getInst] findITerm Q] getNet]
  }
  if {[$next getName] ne "scan_out\[$index\]"} {
    error "functional eco: chain $index ends at [$next getName]"
  }
  puts $report "chain $index length [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
  puts "functional eco: chain $index length [llength $flops]"
}
close $report

# DEAD LOGIC
# A cell whose outputs drive nothing goes, with its nets, until none is left. Antenna diodes
# on a net that lost its driver go with it. A first trial removed the clock tree's 22 dummy
# loads too, so cells on a clock net are kept.
set removed {}
proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
# The tree builder's dummy loads drive nothing by design and stay.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc sequential_master {name} {
  foreach pattern {sg13g2_*df* sg13g2_*dl* sg13g2_*lgcp*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set removing 1
while {$removing} {
  set removing 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [sequential_master [$master getName]]} {
      continue
    }
    set has_output 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set has_output 1
      }
    }
    if {!$has_output || [drives_something $inst] || [on_clock_net $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      dict set touched_nets [$net getName] 1
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven && ![llength [$net getBTerms]]} {
        foreach other [$net getITerms] {
          set diode [$other getInst]
          if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
          }
        }
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set removing 1
  }
}
puts "functional eco: [llength $removed] cells removed that drove nothing: [lsort $removed]"
puts "functional eco: [llength $added] cells added: [lsort $added]"

# PLACEMENT
# Each new cell starts at the centre of the placed pins that it joins, three passes over the
# cone, and is legalised with every start cell locked. Nets of more than 20 pins (resets,
# test_mode, scan_en) say nothing about where a cell belongs and are left out.
foreach pass {1 2 3} {
  foreach name $added {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $added {
  if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
    error "functional eco: no placed pin near $name"
  }
}
proc legalise_new_cells {} {
  global block before
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
  }
}
legalise_new_cells
global_connect

# DESIGN REPAIR ON THE CHANGED NETS
# Synthesis leaves fanout, slew and capacitance to the flow's repairs, so the new cones need
# them too. Every net that this stage did not touch is held by dont_touch while repair_design
# runs, and a resized cell keeps its footprint, so that no start cell needs to move. The
# database's own dont_touch marks are put back after it. The flow's margins apply.
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  } elseif {![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -match_cell_footprint -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set repaired 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    continue
  }
  if {[lsearch -exact $added $name] < 0} {
    lappend added $name
    incr repaired
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "functional eco: design repair added $repaired cells on the changed nets and resized [llength $resized] start cells in place: $resized"
legalise_new_cells
global_connect

# HOLD ON THE CHANGED PATHS
# Only endpoints that this stage joined or stitched are looked at, on global-route estimates:
# each one short of 0.04 ns gets the smallest cell that reaches it, as in the hold stage. On
# placement estimates a new flop's reset read 0.04 ns and more in a trial, and 0.001 ns once
# routed and extracted.
global_route -end_incremental
estimate_parasitics -global_routing
set hold_margin 0.04
set delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set watched {}
foreach entry [dict get $plan connections] {
  if {[dict exists $entry instance] && [dict get $entry source kind] ne "clock"} {
    lappend watched "[dict get $entry instance]/[dict get $entry pin]"
  }
}
foreach name [dict keys $clock_like] {
  lappend watched "$name/SCD"
}
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {D SCD RESET_B}} {
      lappend watched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set patched 0
foreach pin_name [lsort -unique $watched] {
  # The database escapes the brackets in names as a pattern needs them.
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "functional eco: no pin $pin_name for the hold check"
  }
  if {[get_property $pin slack_min] >= $hold_margin} {
    continue
  }
  set hold_before [get_property $pin slack_min]
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex $delay_cells 0] \
    -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set index 0
  while {[get_property $pin slack_min] < $hold_margin && $index < [llength $delay_cells] - 1} {
    incr index
    replace_cell $cell [lindex $delay_cells $index]
  }
  set inst [$block findInst [get_full_name $cell]]
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  puts [format "functional eco: %s %s ahead of %s, hold %.3f to %.3f ns" [get_full_name $cell] \
    [lindex $delay_cells $index] $pin_name $hold_before [get_property $pin slack_min]]
  incr patched
}
if {$patched} {
  global_route -start_incremental
  legalise_new_cells
  global_connect
  global_route -end_incremental
}
check_placement -verbose

# ROUTE
# Only the touched nets lose their wires. Should the router stop because it cannot read back a
# kept wire that ends on an extended point of a partition pin or a port (DRT-1010, as in the
# hold stage), the nets that it names lose their wires too, and it runs again.
set rerouted {}
proc unroute {net} {
  global rerouted
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
}
foreach net_name [dict keys $touched_nets] {
  unroute [$block findNet $net_name]
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  set text ""
  set failed [catch {tee -variable text [concat detailed_route $route_args]} message]
  if {!$failed} {
    break
  }
  set names [lsort -unique [lmap {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {set name}]]
  if {$attempt > 40 || ![llength $names]} {
    error "functional eco: detailed_route failed: $message"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "functional eco: the router named the net $name, which the database does not hold"
    }
    unroute $net
  }
  puts "functional eco: the router could not read back [llength $names] kept nets (DRT-1010), which are routed again: $names"
}
for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "functional eco: antenna violations remain"
}
if {![design_is_routed]} {
  error "functional eco: unrouted nets remain"
}
puts "functional eco: [dict size $rerouted] nets routed again"

# FILL
# Fill stays in the tiles of 9.6 um that hold a cell, a tile spanning both rows of a pair that
# shares the VDD rail, as the route stage trims it. Every tile that a new or removed cell
# touched is filled again wherever its rows are free.
set units [$block getDbUnitsPerMicron]
set tile_width [expr {round(9.6 * $units)}]
set core_left [[$block getCoreArea] xMin]
set rows {}
set band_of_row {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  dict lappend rows $y $row
  if {[$row getOrient] eq "R0"} {
    dict set band_of_row $y $y
  } else {
    dict set band_of_row $y [expr {$y - $row_height}]
  }
}
set tiles {}
proc mark_tiles {x0 y0 x1 y1} {
  global tiles tile_width core_left row_height band_of_row
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $band_of_row $y]} {
      continue
    }
    set band [dict get $band_of_row $y]
    for {set tile [expr {($x0 - $core_left) / $tile_width}]} {$tile <= ($x1 - 1 - $core_left) / $tile_width} {incr tile} {
      dict set tiles "$band $tile" 1
    }
  }
}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  mark_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach name $removed {
  lassign [lindex [dict get $before $name] 1] x y
  set master [$db findMaster [lindex [dict get $before $name] 0]]
  mark_tiles $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
}
set fill_rows {}
dict for {key _} $tiles {
  lassign $key band tile
  dict set fill_rows $band 1
  dict set fill_rows [expr {$band + $row_height}] 1
}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $fill_rows $y]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
    if {[$box yMax] - [$box yMin] > 40 * $row_height} {
      break
    }
  }
}
# Partitions span many rows; their boxes block every row they cover.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict for {y _} $fill_rows {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set one_site [$db findMaster sg13g2_fill_1]
set two_sites [$db findMaster sg13g2_fill_2]
set site_width [$one_site getWidth]
set filled 0
dict for {key _} $tiles {
  lassign $key band tile
  foreach y [list $band [expr {$band + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach row [dict get $rows $y] {
      set left [expr {max($core_left + $tile * $tile_width, [[$row getBBox] xMin])}]
      set right [expr {min($core_left + ($tile + 1) * $tile_width, [[$row getBBox] xMax])}]
      if {$left >= $right} {
        continue
      }
      set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
      set x $left
      foreach span [concat $spans [list [list $right $right]]] {
        lassign $span start end
        if {$end <= $x} {
          continue
        }
        set free [expr {min($start, $right)}]
        while {$x + $site_width <= $free} {
          set master [expr {$free - $x >= 2 * $site_width ? $two_sites : $one_site}]
          set piece [odb::dbInst_create $block $master eco_fill_$filled]
          $piece setOrient [$row getOrient]
          $piece setLocation $x $y
          # The location is the origin, which a flipped row moves off the box's corner.
          set placed [$piece getBBox]
          $piece setLocation [expr {2 * $x - [$placed xMin]}] [expr {2 * $y - [$placed yMin]}]
          $piece setPlacementStatus PLACED
          incr x [$master getWidth]
          incr filled
        }
        set x [expr {max($x, $end)}]
        if {$x >= $right} {
          break
        }
      }
    }
  }
}
global_connect
check_placement
puts "functional eco: $filled fill cells in [dict size $tiles] touched tiles"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# CHANGE LISTS
# The sign-off configuration's frozen table names these.
set channel [open $::env(RESULTS_DIR)/eco_changes.txt w]
foreach name [lsort $added] {
  puts $channel "added $name"
}
foreach name [lsort $removed] {
  puts $channel "removed $name"
}
foreach name [lsort [dict keys $clock_like]] {
  puts $channel "clock_sink $name"
}
for {set index 0} {$index < $filled} {incr index} {
  puts $channel "fill eco_fill_$index"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "rerouted $name"
}
close $channel

# TIMING AFTER THE ROUTE
read_corner_parasitics $spef
report_state after
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0.05 -group_path_count 10 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts [format "functional eco after hold fast %s %.3f ns" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0
    || [sta::max_fanout_violation_count] > $start_fanout} {
  error "functional eco: slew, capacitance or fanout violations remain after the route"
}
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 0} {
  error "functional eco: fast-corner hold fails after the route"
}
