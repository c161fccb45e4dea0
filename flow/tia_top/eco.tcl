source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# HOLD ECO ON THE ROUTED TOP
# The tree stage repairs hold on placement estimates, where the partitions' scan inputs
# meet their functional setup margin before their test-mode hold delay is complete: in the
# first two clean builds sign-off read -0.060 and -0.024 ns of shift and capture hold at the
# fast corner on scan_in[24..28] into partition 3. This stage repairs hold on the extracted
# layout, with setup kept, and routes the top again.

# CONSTRAINTS
# The routed database's SDC was written after the tree, so its port delays already carry
# their reference pins, each the top register nearest its clock's mean over the top's own
# registers, as sign-off takes it. They were chosen on placement parasitics for both corners
# at once, and in release_101 they sat 1 to 17 ps after the pins that sign-off chose on the
# extracted layout. This stage therefore sees input hold up to 17 ps better than sign-off.
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted once and read into each corner. Sign-off times the slow corner with maximum and the
# fast one with minimum RC, the extracted capacitance scaled by 1.12 and 0.88, so each corner
# reads a copy scaled alike, as the partition's stage does.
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

proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  # The partitions' test inputs, where the tree stage left its hold short, one line a pin.
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0.1 -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    if {[string match u_channel* $name]} {
      puts [format "eco %s hold fast %s %.3f ns" $label $name [sta::time_sta_ui [$path_end slack]]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

read_corner_parasitics $spef $capacitance_scale
report_state before

# REPAIR
# The hold target is 0.04 ns: on closure_2's routed top this stage read the same hold as
# sign-off to the picosecond (-0.024 ns at u_channel3/scan_in[3]). repair_timing put a whole
# sg13g2_dlygate4sd3_1 ahead of each pin short of the target, and took those pins from -0.024
# to +0.210 ns of hold at the cost of 0.62 ns of functional setup at the slow corner; flat
# timing, which counts these inputs from a later reference, then kept +0.02 ns. So each pin
# short of the target gets the smallest cell that brings it there: a buffer first, then the
# delay cells from the shortest up, and a second cell only if the longest is not enough.
# In the build of commit a5e7eb5 the output port scan_out[34] came out short too, so a port is
# patched like a pin, with the cell put in by hand.
set hold_margin 0.04
set setup_margin 0.1
set delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# The cell that drives the net of a pin.
proc driver_cell {pin} {
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $candidate]
  }
  error "eco: no driver on the net of [get_full_name $pin]"
}

# PARTITION CLOCK BALANCE
# The outer branches' stage delays rest on their routed neighbours. Partition 3's clock mux
# came 0.089 ns early in release 1.2 and 0.080 ns early in the first build of release 1.2.2,
# whose partitions' medians then spread 0.081 ns against 0.08. A mux whose clk_meas input
# arrives more than 0.03 ns before the latest one gets a buffer ahead of that input, of the
# size that brings it nearest to the latest at the slow corner on this extraction, or none.
source $::env(PROJECT_ROOT)/flow/clock_band.tcl
set balance_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set mux_inputs [lmap index {0 1 2 3} {get_pins u_scan_ctrl.u_channel${index}_clock_mux.u_mux/A0}]
sta::worst_slack_cmd max
set mux_arrivals [lmap pin $mux_inputs {clock_band::arrival $pin clk_meas}]
set latest [tcl::mathfunc::max {*}$mux_arrivals]
puts "eco clock muxes before: [lmap time $mux_arrivals {format %.3f $time}] ns"
foreach pin $mux_inputs arrival $mux_arrivals {
  if {$arrival >= $latest - 0.03} {
    continue
  }
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex $balance_cells 0] \
    -buffer_name clk_meas_balance -net_name clk_meas_balance_net
  set cell [driver_cell $pin]
  set best ""
  set best_error [expr {$latest - $arrival}]
  foreach balance_cell $balance_cells {
    replace_cell $cell $balance_cell
    sta::worst_slack_cmd max
    set miss [expr {abs($latest - [clock_band::arrival $pin clk_meas])}]
    if {$miss < $best_error} {
      set best $balance_cell
      set best_error $miss
    }
  }
  if {$best eq ""} {
    remove_buffers [list $cell]
    puts [format "eco: no buffer ahead of %s, %.3f ns early" [get_full_name $pin] [expr {$latest - $arrival}]]
    continue
  }
  replace_cell $cell $best
  sta::worst_slack_cmd max
  puts [format "eco: %s %s ahead of %s, %.3f to %.3f ns" [get_full_name $cell] $best [get_full_name $pin] \
    $arrival [clock_band::arrival $pin clk_meas]]
}
puts "eco clock muxes after: [lmap pin $mux_inputs {format %.3f [clock_band::arrival $pin clk_meas]}] ns"

# EARLY TOP LEAVES
# The top's band follows the earliest partition median, so once the muxes are balanced the
# top's boundary registers, up to 0.16 ns before the top's median once routed, fell 6 ps
# before it in the same build. A leaf buffer whose sinks include one more than 0.09 ns before
# the top's median gets a buffer ahead of it, of the size that brings its sinks' mean nearest
# 0.03 ns before the median without taking any sink past 0.05 ns after it, or none.
proc leaf_sinks {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  return $pins
}
proc sink_times {pins} {
  sta::worst_slack_cmd max
  return [lmap pin $pins {clock_band::arrival $pin clk_meas}]
}
set top_sinks [clock_band::arrivals clk_meas]
set top_centre [clock_band::median $top_sinks]
set early_leaves {}
foreach entry $top_sinks {
  if {[lindex $entry 2] >= $top_centre - 0.09} {
    continue
  }
  set leaf [clock_band::driver_of [sta::sta_to_db_pin [lindex $entry 0]]]
  if {$leaf ne "NULL" && [clock_band::is_buffer $leaf]} {
    dict set early_leaves [$leaf getName] $leaf
  }
}
set delayed 0
dict for {name leaf} $early_leaves {
  set pins [leaf_sinks $leaf]
  set times [sink_times $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best ""
  set best_miss [expr {abs($mean - ($top_centre - 0.03))}]
  set input [sta::find_pin $name/A]
  insert_buffer -net [get_nets -of_objects $input] -load_pins [list $input] -buffer_cell [lindex $balance_cells 0] \
    -buffer_name clk_meas_leaf_delay -net_name clk_meas_leaf_delay_net
  set cell [driver_cell $input]
  foreach balance_cell $balance_cells {
    replace_cell $cell $balance_cell
    set times [sink_times $pins]
    set miss [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - ($top_centre - 0.03))}]
    if {$miss < $best_miss && [tcl::mathfunc::max {*}$times] <= $top_centre + 0.05} {
      set best $balance_cell
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    remove_buffers [list $cell]
    continue
  }
  replace_cell $cell $best
  set times [sink_times $pins]
  puts [format "eco: %s %s ahead of %s, sinks' mean %.3f to %.3f ns (top median %.3f)" [get_full_name $cell] $best \
    $name $mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $top_centre]
  incr delayed
}
puts "eco: $delayed of [dict size $early_leaves] early top leaves delayed"

set patched 0
for {set pass 0} {$pass < 3} {incr pass} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    if {[$path_end slack] < [sta::time_ui_sta $hold_margin]} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set name [get_full_name $pin]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    if {[$pin is_top_level_port]} {
      # insert_buffer takes no port as a load, so the cell goes in by hand, in the core row
      # nearest the pin, and is legalized below with the others.
      # The port keeps a net of its own name, or the netlist would drive the port from two nets.
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set cell_name eco_hold_$patched
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $cell_name]
      set port_net_name [$net getName]
      $net rename eco_hold_net_$patched
      set port_net [odb::dbNet_create $block $port_net_name]
      $bterm disconnect
      $bterm connect $port_net
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $port_net
      set core [$block getCoreArea]
      lassign [$bterm getFirstPinLocation] found x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set cell [get_cells $cell_name]
    } else {
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex $delay_cells 0] \
        -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
      set cell [driver_cell $pin]
    }
    set index 0
    while {[get_property $pin slack_min] < $hold_margin && $index < [llength $delay_cells] - 1} {
      incr index
      replace_cell $cell [lindex $delay_cells $index]
    }

    # A delay cell is much slower at the slow corner than at the fast one. Where the one cell
    # that meets hold leaves less than the setup margin, the next smaller cell and a second
    # small cell in series go in instead. In the trial tree_1 one sg13g2_dlygate4sd3_1 took
    # u_channel3/scan_in[1] from 0.639 to 0.024 ns of setup, and -0.023 ns once routed again.
    if {$index > 0 && [get_property $pin slack_max] < $setup_margin && ![$pin is_top_level_port]} {
      incr index -1
      replace_cell $cell [lindex $delay_cells $index]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex $delay_cells 0] \
        -buffer_name eco_hold_second_$patched -net_name eco_hold_second_net_$patched
      set second [driver_cell $pin]
      set step 0
      while {[get_property $pin slack_min] < $hold_margin && $step < $index} {
        incr step
        replace_cell $second [lindex $delay_cells $step]
      }
      puts [format "eco: %s %s in series" [get_full_name $second] [lindex $delay_cells $step]]
    }
    puts [format "eco: %s %s ahead of %s, hold %.3f to %.3f ns, setup %.3f to %.3f ns" [get_full_name $cell] \
      [lindex $delay_cells $index] $name $hold_before [get_property $pin slack_min] $setup_before [get_property $pin slack_max]]
    incr patched
  }
}
puts "eco: $patched cells ahead of pins short of $hold_margin ns of hold"

# Legalize new and resized cells; every other cell is locked.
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

# ROUTE
# The router cannot take up the routed database where it left off: it cannot read back its
# own wires that start at an extended point on a partition's pins or the top's ports
# (DRT-1010 on 18 nets, when only the nets of the new cells had lost their wires). So every
# signal wire is removed and the top is routed again on the updated guides.
set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne $now} {
    incr touched_cells
  }
}
puts "eco: $touched_cells cells new, resized or moved"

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

# FILL
# The kit's fill is placed again; the step after this one trims it as after the route.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING AFTER THE ROUTE
# Extracted only after the database is written, since extraction drops the router's patches.
read_corner_parasitics $spef $capacitance_scale
report_state after
sta::worst_slack_cmd max
puts "eco clock muxes after the route: [lmap pin $mux_inputs {format %.3f [clock_band::arrival $pin clk_meas]}] ns"
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  error "eco: slew or capacitance violations remain after the route"
}
set fast_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$fast_hold < 0} {
  error "eco: fast-corner hold still fails after the route ($fast_hold ns)"
}
# The flow's constraints keep 0.1 ns of setup margin on the partitions' scan inputs that
# sign-off does not, so slow setup is reported here and judged by sign-off.
set slow_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "eco: slow-corner setup after the route %.3f ns with the flow's margins" $slow_setup]
