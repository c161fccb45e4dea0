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
    -location [list $x $trunk_y] -buffer_name clk_meas_trunk_$stage -net_name clk_meas_trunk_$stage
  set trunk_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  incr stage
}
set loads [get_pins -of_objects [get_nets $trunk_net] -filter "direction == input"]
insert_buffer -net [get_nets $trunk_net] -load_pins $loads -buffer_cell $buffer_cell \
  -location [list $centre_x $trunk_y] -buffer_name clk_meas_centre -net_name clk_meas_centre
set centre_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]

# Branches to the partition clock muxes, with stages spaced evenly over each branch. In a trial
# a branch to an inner partition was 0.3 ns faster than an outer one with as many stages, and
# a stage on its short wire takes about 0.08 ns, so it gets three stages more.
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
    incr stages 3
  }
  set branch [string map {u_scan_ctrl.u_ "" _clock_mux.u_mux ""} $mux]
  set branch_net $centre_net
  for {set step 1} {$step <= $stages} {incr step} {
    set fraction [expr {double($step) / $stages}]
    set x [expr {$centre_x + ($mux_x - $centre_x) * $fraction}]
    set y [expr {$trunk_y + ($mux_y - 6.0 - $trunk_y) * $fraction}]
    insert_buffer -net [get_nets $branch_net] -load_pins [list $mux_pin] -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name clk_meas_${branch}_$step -net_name clk_meas_${branch}_$step
    set branch_net [get_full_name [get_nets -of_objects $mux_pin]]
  }
}

# The top's own leaves are delayed to the partitions' latency. Eleven short stages ahead of
# their mux put the top's flops at the partition muxes' arrival plus 1.5 ns, the partition's
# internal latency in the clock budget, in a trial of this script before detailed placement.
set padding_stages 11
set meas_pin [get_pins u_scan_ctrl.u_meas_clock_mux.u_mux/A0]
set padding_net $centre_net
for {set step 1} {$step <= $padding_stages} {incr step} {
  insert_buffer -net [get_nets $padding_net] -load_pins [list $meas_pin] -buffer_cell $buffer_cell \
    -location [list [expr {$centre_x + 10.0 * $step}] [expr {$trunk_y - 8.0}]] \
    -buffer_name clk_meas_top_$step -net_name clk_meas_top_$step
  set padding_net [get_full_name [get_nets -of_objects $meas_pin]]
}
puts "clock trunk: $stage trunk stages, $branch_stages or more to each partition clock mux, $padding_stages ahead of the top's own"
