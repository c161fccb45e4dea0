# SHIFT CLOCK SOURCES
# The four shift clocks are defined on these buffers' and inverters' outputs. The flow's
# repair_clock_inverters would clone the inverters next to their loads and leave the clocks
# without a source pin, which crashes the tree builder. A clone of the clk_shift0 buffer once
# drove partition 0's clock mux, so the shift constraints left that partition unclocked.
# All four are kept as they are.
set_dont_touch [get_cells {u_scan_ctrl.u_shift0_buffer.u_buffer u_scan_ctrl.u_shift1_buffer.u_buffer
    u_scan_ctrl.u_shift2_inverter.u_inverter u_scan_ctrl.u_shift3_inverter.u_inverter}]


# MEASUREMENT CLOCK TRUNK
# The tree builder places a buffer every 200 um here, which is twice as slow a line as the
# budget allows, so the trunk from the southwest pin to the die centre and the branches to
# the clock muxes are built by hand from sg13g2_buf_16 about every 500 um. The tree builder
# then works only below the muxes (CTS_ARGS names those nets). insert_buffer numbers the
# names that it is given, so each new net is found from a load pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set buffer_cell sg13g2_buf_16
set trunk_pitch 500.0
set trunk_y 130.0
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

set clock_port [$block findBTerm clk_meas]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x [expr {double($pin_x) / $units}]
set clock_net [get_nets clk_meas]

# The top's own flops hang below u_meas_clock_mux, which goes to the centre of the strip.
set meas_mux [$block findInst u_scan_ctrl.u_meas_clock_mux.u_mux]
$meas_mux setLocation [expr {round($centre_x * $units)}] [expr {round($trunk_y * $units)}]
$meas_mux setPlacementStatus PLACED

# Trunk along the south strip. Every stage drives the next one and, at the end, the centre.
set stage 0
set trunk_net clk_meas
for {set x [expr {$pin_x + 20.0}]} {$x < $centre_x} {set x [expr {$x + $trunk_pitch}]} {
  set loads [get_pins -of_objects [get_nets $trunk_net] -filter "direction == input"]
  insert_buffer -net [get_nets $trunk_net] -load_pins $loads -buffer_cell $buffer_cell \
    -location [list $x $trunk_y] -buffer_name clk_meas_trunk_$stage -net_name clk_meas_trunk_net_$stage
  set trunk_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  incr stage
}
set loads [get_pins -of_objects [get_nets $trunk_net] -filter "direction == input"]
insert_buffer -net [get_nets $trunk_net] -load_pins $loads -buffer_cell $buffer_cell \
  -location [list $centre_x $trunk_y] -buffer_name clk_meas_centre -net_name clk_meas_centre_net
set centre_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]

# Branches to the partition clock muxes, with stages spaced evenly over each branch. A branch
# to an inner partition is shorter than an outer one with as many stages. With three stages
# more, the inner partitions' registers came 0.155 ns after the outer ones' in the flat clock
# report of the routed top, so they get two.
set branch_stages 5
set mux_pins {}
set longest 0.0
foreach mux_pin [get_pins -of_objects [get_nets $centre_net] -filter "direction == input"] {
  set mux [$block findInst [get_full_name [get_cells -of_objects $mux_pin]]]
  if {![string match *channel*_clock_mux* [$mux getName]]} {
    continue
  }
  lassign [$mux getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $units}]
  set mux_y [expr {double($mux_y) / $units}]
  lappend mux_pins [list $mux_pin [$mux getName] $mux_x $mux_y]
  set longest [expr {max($longest, abs($mux_x - $centre_x))}]
}
foreach entry $mux_pins {
  lassign $entry mux_pin mux mux_x mux_y
  set stages $branch_stages
  if {abs($mux_x - $centre_x) < $longest / 2} {
    incr stages 2
  }
  set branch [string map {u_scan_ctrl.u_ "" _clock_mux.u_mux ""} $mux]
  set branch_net $centre_net
  for {set step 1} {$step <= $stages} {incr step} {
    set fraction [expr {double($step) / $stages}]
    set x [expr {$centre_x + ($mux_x - $centre_x) * $fraction}]
    set y [expr {$trunk_y + ($mux_y - 6.0 - $trunk_y) * $fraction}]
    insert_buffer -net [get_nets $branch_net] -load_pins [list $mux_pin] -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name clk_meas_${branch}_$step -net_name clk_meas_${branch}_net_$step
    set branch_net [get_full_name [get_nets -of_objects $mux_pin]]
  }
}

# The top's own leaves are delayed to the partitions' latency by short stages ahead of their
# mux. In the routed top, eleven stages put the top's registers at a mean of 3.70 ns against
# the partitions' 3.42 to 3.58 ns, and seven put them at 3.07 to 3.13 ns against 3.44 to
# 3.52 ns, about 0.145 ns a stage with the tree below. Release 1.0.1 used ten. With release
# 1.2's netlist the tree builder puts two more levels below the mux, and ten stages put the
# top's registers at a mean of 3.58 to 3.67 ns against the partitions' 3.45 to 3.53 ns (trial
# tree_1, slow corner), so nine are used.
set padding_stages 9
set meas_pin [get_pins u_scan_ctrl.u_meas_clock_mux.u_mux/A0]
set padding_net $centre_net
for {set step 1} {$step <= $padding_stages} {incr step} {
  insert_buffer -net [get_nets $padding_net] -load_pins [list $meas_pin] -buffer_cell $buffer_cell \
    -location [list [expr {$centre_x + 10.0 * $step}] [expr {$trunk_y - 8.0}]] \
    -buffer_name clk_meas_top_$step -net_name clk_meas_top_net_$step
  set padding_net [get_full_name [get_nets -of_objects $meas_pin]]
}
puts "clock trunk: $stage trunk stages, $branch_stages or more to each partition clock mux, $padding_stages ahead of the top's own"

# SHIFT CLOCK BRANCHES
# Each shift clock leaves a small buffer or inverter in the scan control unit and runs up to
# 2.2 mm to its partition's clock mux and to the top's own muxes. The tree builder is not given
# these nets: it would split a net's mux loads from its flop and clone the source cell for them,
# and the clone carries no generated clock. Each far load gets its own line of sg13g2_buf_16
# instead, about every 500 um.
foreach source {u_shift0_buffer.u_buffer/X u_shift1_buffer.u_buffer/X u_shift2_inverter.u_inverter/Y
    u_shift3_inverter.u_inverter/Y} {
  set source_pin [get_pins u_scan_ctrl.$source]
  set source_net [get_nets -of_objects $source_pin]
  lassign [[sta::sta_to_db_pin $source_pin] getAvgXY] found source_x source_y
  set source_x [expr {double($source_x) / $units}]
  set source_y [expr {double($source_y) / $units}]
  set line 0
  foreach load [get_pins -of_objects $source_net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
    set load_x [expr {double($load_x) / $units}]
    set load_y [expr {double($load_y) / $units}]
    set distance [expr {abs($load_x - $source_x) + abs($load_y - $source_y)}]
    set stages [expr {int($distance / $trunk_pitch)}]
    if {$stages < 1} {
      continue
    }
    set name [string map {/ _ . _} [get_full_name $source_net]]_$line
    set net $source_net
    for {set step 1} {$step <= $stages} {incr step} {
      set fraction [expr {double($step) / ($stages + 1)}]
      insert_buffer -net $net -load_pins [list $load] -buffer_cell $buffer_cell \
        -location [list [expr {$source_x + ($load_x - $source_x) * $fraction}] [expr {$source_y + ($load_y - $source_y) * $fraction}]] \
        -buffer_name ${name}_$step -net_name ${name}_net_$step
      set net [get_nets -of_objects $load]
    }
    incr line
    puts "shift clock branch: [get_full_name $load], $stages stages over [format %.0f $distance] um"
  }
}

# SCAN PHASE FLOP
# The scan_phase flop hangs on clk_shift0's source net, ahead of the muxes and the tree that
# clock the top's other registers. There it saw a 0.48 ns clock slew and sat 1.59 ns before
# their mean, against 1.2 ns allowed for a port register. A line of short stages gives it a
# clean edge and brings it to about 1 ns before the mean.
set phase_pin [get_pins u_scan_ctrl.phase_marker*/CLK]
lassign [[sta::sta_to_db_pin $phase_pin] getAvgXY] found phase_x phase_y
set phase_x [expr {double($phase_x) / $units}]
set phase_y [expr {double($phase_y) / $units}]
for {set step 1} {$step <= 12} {incr step} {
  insert_buffer -net [get_nets -of_objects $phase_pin] -load_pins [list $phase_pin] -buffer_cell $buffer_cell \
    -location [list [expr {$phase_x + 10.0 * $step}] [expr {$phase_y + 8.0}]] \
    -buffer_name scan_phase_clock_$step -net_name scan_phase_clock_net_$step
}
