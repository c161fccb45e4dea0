# The flow reads a copy of this file from its results folder, so the mode files are found from
# the project root.
source $::env(PROJECT_ROOT)/constraints/tia_top/func.sdc

# TEST CLOCKS
# The flow leaves test_mode and scan_en free, so that the tree, the hold repair and the
# shift paths see the shift clocks as well as the functional ones. Sign-off holds them by
# case analysis in each mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_scan_ctrl.u_shift0_buffer.u_buffer/X]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins u_scan_ctrl.u_shift1_buffer.u_buffer/X]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins u_scan_ctrl.u_shift2_inverter.u_inverter/Y]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins u_scan_ctrl.u_shift3_inverter.u_inverter/Y]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]

# Behind the clock muxes the functional and the test clocks never run together.
set_clock_groups -logically_exclusive -group {clk_meas clk_fab} -group {clk_test clk_shift0 clk_shift1 clk_shift2 clk_shift3}

# In the test modes the tester holds the host outputs, scan_phase and the top's own chain
# outputs against the shift clock's mean arrival, which the clk_meas tree sets. The clk_fab
# registers sit up to 0.9 ns earlier, and the scan_phase flop, on the shift clock's source,
# 1.9 ns earlier. Their output hold is given here for the flow to repair, with 0.3 ns to spare,
# since the routed skew left hrdata 0.12 ns short of a repair made to 0.05 ns.
source $::env(PROJECT_ROOT)/constraints/tia_top/top_arrival.sdc
set_output_delay {*}[at_top_mean_arrival clk_shift0] -min -0.3 -add_delay [get_ports {hreadyout hresp hrdata[*] irq scan_phase}]

# The top's chain outputs get 0.5 ns to spare. The margin dates from flat timing that took
# partition 0's 2,645 registers into the clk_shift0 mean, up to 0.40 ns (fast) after the top's
# own, where scan_out[32] missed flat hold by 0.07 ns with 0.3 ns.
set_output_delay {*}[at_top_mean_arrival clk_shift0] -min -0.5 -add_delay [get_ports {scan_out[32] scan_out[33] scan_out[34]}]

# The partitions' scan inputs carry the hold delay of the test modes, and their functional
# setup is thin. Flat timing sees the partition's own paths with their derates, which its
# Liberty view leaves out, and a mean clock arrival that takes in the partitions' registers.
# On top_route_5, flat setup at scan_in[28] was 0.29 ns below the top's own. A margin of
# 0.3 ns made the flow's pessimistic global-route view refuse the shift hold delay on the same
# inputs (-0.060 ns at sign-off in the first clean build), so the margin is 0.1 ns.
set partition_scan_inputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend partition_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk_meas] -max 4.1 -add_delay $partition_scan_inputs

# SCAN LINKS BETWEEN THE FUNCTIONAL CLOCKS
# A chain that holds clk_meas and clk_fab registers links them once. Such a link is a shift
# path only: scan_en is low in functional mode, and in the test modes both ends run on
# clk_shift0, where the shift constraints time it.
set scan_data_pins [get_pins -hierarchical */SCD]
set_false_path -from [get_clocks clk_meas] -to [get_clocks clk_fab] -through $scan_data_pins
set_false_path -from [get_clocks clk_fab] -to [get_clocks clk_meas] -through $scan_data_pins

# PARTITION PINS IN THE TEST MODES
# Each partition's scan and TDC pins are timed against its own shift phase, as the shift and
# capture constraints time them. The registers of clk_shift1 to clk_shift3 lie inside the
# partitions, so their minimum counts from the clock's edge at its source, and the flow adds
# the hold delay that this needs.
for {set partition 0} {$partition < 4} {incr partition} {
  set tester [at_top_mean_arrival clk_shift$partition]
  set partition_inputs [get_ports "tdc${partition}_*"]
  for {set chain [expr {8 * $partition}]} {$chain < 8 * $partition + 8} {incr chain} {
    lappend partition_inputs [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}$tester -max 16.0 -add_delay $partition_inputs
  set_input_delay {*}$tester -min 0.0 -add_delay $partition_inputs
}

# SCAN ENABLE IN CAPTURE
# scan_en gets the capture constraints' budget against each group's phase, so that the flow
# repairs it as sign-off times it.
for {set group 0} {$group < 4} {incr group} {
  set tester [at_top_mean_arrival clk_shift$group]
  set_input_delay {*}$tester -max 16.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$tester -min 0.0 -add_delay [get_ports scan_en]
}

for {set reference 0} {$reference < 4} {incr reference} {
  for {set group 0} {$group < 4} {incr group} {
    if {$group == $reference} continue
    # A budget against one phase holds for that phase's group only, as in the capture constraints.
    set_false_path -from [get_clocks clk_shift$reference] -through [get_ports scan_en] -to [get_clocks clk_shift$group]
  }
}

# The tester changes scan_en at most 4 ns after the clk_test edge that raises clk_shift3, and
# each group must take the change at its next edge, group 0 first, 10 ns after that edge. A
# virtual clock on that edge gives each group its own relation. Only setup is given, since every
# group's last shift edge lies at or before the change.
create_clock -name scan_en_tester -period 40.0 -waveform {30 50}
set_input_delay -clock scan_en_tester -max 4.0 -add_delay [get_ports scan_en]

# scan_en is held low in functional mode, so the tester's edge has no relation to the functional clocks.
set_false_path -from [get_clocks scan_en_tester] -to [get_clocks {clk_meas clk_fab}]
