# CLOCK
# In test modes the top's clock mux gives this partition its own 25 MHz shift phase.
create_clock -name clk_shift -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

# MODE
# Scan capture: test clock selected, flops take their functional inputs. scan_en stays free,
# so that its switch into and out of capture is timed as a test pin.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# ALL PORTS
# Test pins are timed against the tester on every port, 16 ns each way.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "test_mode"} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
