# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_meas]

# TDC EDGE INPUTS
# The front end's coarse counter is balanced to the clk_meas insertion delay, so its
# outputs move with the mean clock arrival over the chip. The four partitions' registers
# see the top's tree up to about 0.1 ns apart, so the partition holds its TDC inputs to
# 0.15 ns before its own mean.
set tdc_inputs [get_ports {tdc_valid tdc_edge tdc_code[*]}]
set_input_delay {*}$outside -max 3.4 $tdc_inputs
set_input_delay {*}$outside -min -0.15 $tdc_inputs

# REGISTERED BUSES
# Time base, acquisition, register bus and BIST leave a top register in the south strip
# and enter a port register here. The top gets 60% of the period for its register, the
# wire across the strip and the skew between the levels.
set bus_inputs [get_ports {tb_time[*] acq_run acq_gate acq_clear reg_req reg_write reg_addr[*] reg_wdata[*]
    bist_en bist_port_b bist_men bist_wen bist_ren bist_addr[*] bist_data bist_check bist_clear}]
set_input_delay {*}$outside -max 5.1 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs

set bus_outputs [get_ports {acq_busy reg_ack reg_err reg_rdata[*] bist_fail[*]}]
set_output_delay {*}$outside -max 5.1 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# RESET
# rst_n leaves the top's synchronizer and fans out to every register here, so the split is even.
set_input_delay {*}$outside -max 4.25 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
