# TEST CLOCK
create_clock -name clk_test -period 10.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.3 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# SHIFT CLOCKS
# The Johnson counter's two flops give four phases of clk_test divided by four. Each clock
# stands on the buffer or inverter after its flop, since one on the flop's own output stops
# the tree builder. Edges count clk_test's edges: 1 rises at 0 ns, 3 at 10 ns and so on.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_scan_ctrl.u_shift0_buffer.u_buffer/X]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins u_scan_ctrl.u_shift1_buffer.u_buffer/X]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins u_scan_ctrl.u_shift2_inverter.u_inverter/Y]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins u_scan_ctrl.u_shift3_inverter.u_inverter/Y]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]

# MODE
# Scan shift: the clock muxes select the shift clocks, and the chains are enabled.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]

source [file join [file dirname [info script]] top_arrival.sdc]

# PARTITION PINS
# Chains 8K to 8K+7 and the tdcK pins belong to partition K, which runs on clk_shiftK.
for {set partition 0} {$partition < 4} {incr partition} {
  set tester [at_top_mean_arrival clk_shift$partition]
  set first [expr {8 * $partition}]
  set chain_inputs [get_ports "tdc${partition}_*"]
  set chain_outputs {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$tester -max 16.0 $chain_inputs
  set_input_delay {*}$tester -min 0.0 $chain_inputs
  set_output_delay {*}$tester -max 16.0 $chain_outputs
  set_output_delay {*}$tester -min 0.0 $chain_outputs
}

# ALL OTHER PORTS
# The top's own flops shift on clk_shift0, and the tester times every other pin against it.
set tester [at_top_mean_arrival clk_shift0]
set other_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock
    hwdata[*] hready scan_in[32] scan_in[33] scan_in[34]}]
set_input_delay {*}$tester -max 16.0 $other_inputs
set_input_delay {*}$tester -min 0.0 $other_inputs

set other_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_phase scan_out[32] scan_out[33] scan_out[34]}]
set_output_delay {*}$tester -max 16.0 $other_outputs
set_output_delay {*}$tester -min 0.0 $other_outputs

# RESET
# The tester changes rst_meas_n only while the shift clocks stand still. While it is low the
# divider holds them, and after it rises with test_mode high the first clk_shift0 edge comes
# at the third clk_test edge, at least 20 ns later. The release must reach every register
# within those 20 ns, and hold has no meaning.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_meas_n]
set_false_path -hold -from [get_ports rst_meas_n]
