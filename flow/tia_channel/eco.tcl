source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS
# The routed database's SDC was written after the tree, so its port delays already carry
# their reference pins. Reading the flow SDC again would replace them, which OpenSTA does not survive.
set_propagated_clock [all_clocks]

# Liberty's limits stand here, 0.595 ns at the SRAM inputs and 2.5 ns elsewhere, in place of
# the 0.6 ns that the flow held every net to before routing. The repair below keeps 10% from
# each limit, since the final extraction can move a slew by a few tens of ps.
set_max_transition 2.5 [current_design]

# PARASITICS
# Extracted once and read into each corner. In a session with two corners, the timer that
# extract_parasitics annotates leaves most wire capacitance out. Sign-off times the slow
# corner with maximum and the fast one with minimum RC, the extracted capacitance scaled by
# 1.12 and 0.88, so each corner reads a copy scaled alike. With the nominal SPEF at both
# corners this stage read the fast corner's hold 29 ps better than sign-off.
set spef $::env(RESULTS_DIR)/5_route_eco.spef
set capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef scales} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $scales {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no C_UNIT line in $spef"
    }
    set channel [open $spef.$corner w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef.$corner
  }
}

read_corner_parasitics $spef $capacitance_scale

proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_state before

# REPAIR
# Slew, capacitance, fanout and hold are repaired, the new and resized cells legalized, and
# the block routed again. The figures after the route fall within 3 ps of sign-off's
# (channel_route_3 read again with the scaled copies), and the reroute costs the worst hold
# about 4 ps. A hold target of 40 ps leaves about 35 ps at sign-off for the partition's pins
# in flat timing.
set hold_margin 0.04
set block [ord::get_db_block]

# repair_design places its buffers by wire estimates, since new nets have no extraction.
# Without them it drove an SRAM pin 400 um away from an sg13g2_buf_1 (slew 0.83 ns).
set_dont_use [get_lib_cells sg13g2_buf_1]

# Fanout is left out of the count, because the timer counts antenna diodes as loads, and
# sign-off does not.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc repair_round {round} {
  global block hold_margin spef capacitance_scale

  # Placement snapshot. Every cell that exists now is locked while the new ones are legalized.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental

  # Design repair on placement estimates, then hold repair on the last extraction, read
  # again over the estimates.
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  dict for {corner scale} $capacitance_scale {
    read_spef -corner $corner $spef.$corner
  }

  # Design repair once more on the extraction, since estimates can read a routed net well
  # short of its extracted slew.
  repair_design -slew_margin 10 -cap_margin 10

  # Setup on the extraction, with 0.1 ns kept for the reroute. In release 1.2.1's first
  # build a chain of sg13g2_buf_1 that placement repair had strung on the calibration select
  # reached the route at -0.152 ns, and one resize here met it.
  repair_timing -setup -setup_margin 0.1

  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

  # The repair leaves an endpoint now and then (RSZ-0064). Each one left gets a delay cell
  # ahead of its pin, since these are SRAM inputs with nanoseconds of setup slack.
  set delay_cell sg13g2_dlygate4sd3_1
  set patched 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[$path_end slack] >= [sta::time_ui_sta $hold_margin]} {
      continue
    }
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $delay_cell \
      -buffer_name eco_hold_${round}_$patched -net_name eco_hold_net_${round}_$patched
    puts "eco: delay cell ahead of $name"
    incr patched
  }
  puts "eco round $round: $patched delay cells after the repair"

  # An input slew that the 2.5 ns limit allows can still leave the gate ahead of an SRAM pin
  # slow, and design repair then keeps that gate: B_MEN of the histogram SRAM stayed at
  # 0.63 ns extracted after both repairs. Each SRAM input still above 0.55 ns gets a buffer.
  set buffered 0
  foreach pin [get_pins -of_objects [get_cells u_*_ram.u_macro] -filter "direction == input"] {
    if {[get_property $pin slew_max] > 0.55} {
      set name [get_full_name $pin]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
        -buffer_name eco_slew_${round}_$buffered -net_name eco_slew_net_${round}_$buffered
      puts "eco: buffer ahead of $name"
      incr buffered
    }
  }
  puts "eco round $round: $buffered buffers ahead of SRAM inputs"

  # An SRAM output may drive 64 fF. Design repair leaves these nets alone, and sign-off read
  # 64.39 fF on the count SRAM's B_DOUT[0], 230 um from its one load, in release 1.2.1's
  # second build. Each output above 90% of the limit at the slow corner gets a buffer
  # outside the SRAM's halo, beside the pin.
  set slow_scene [sta::find_scene slow]
  set driven 0
  foreach pin [get_pins -of_objects [get_cells u_*_ram.u_macro] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {[$net capacitance $slow_scene max] <= 0.0576e-12} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 22 * [$block getDbUnitsPerMicron] : [$box yMin] - 22 * [$block getDbUnitsPerMicron]}]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set units [$block getDbUnitsPerMicron]
    insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_output_${round}_$driven -net_name eco_output_net_${round}_$driven
    puts "eco: buffer after [get_full_name $pin]"
    incr driven
  }
  puts "eco round $round: $driven buffers after SRAM outputs"

  # Legalize new and resized cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
  check_placement -verbose

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne $now} {
      incr touched
    }
  }
  puts "eco round $round: $touched cells new, resized or moved"

  # Route. The router cannot take up a routed database where it left off: it routes every
  # net that has a guide again, over the old wires, and it cannot read back its own wires
  # that start at an extended point (DRT-1010 at the SRAM pins). So every signal wire is
  # removed and the whole block is routed again on the updated guides.
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Wires that were routed again can break antenna rules.
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    error "eco: antenna violations remain"
  }

}

repair_round 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING AFTER THE ROUTE
# Extracted only after the database is written, since extraction drops the router's patches.
# A limit still broken stops the stage, so that no build goes on to sign-off with it.
read_corner_parasitics $spef $capacitance_scale
report_state after
if {[limit_violations] > 0} {
  error "eco: slew or capacitance violations remain after the route"
}
