include = "signoff/tia_channel.limits.toml"
design = "designs/tia_channel.json"
name = "tia_channel$variant"
# The full run takes the top's bench with four netlist copies of the partition.
patience = 3

# WORKLOADS
# The functional peak is the default. The shift workload's power and IR run as a variant, with
# the bench's clock at the shift period so that the run and the shift mode agree:
#   signoff run signoff/tia_channel.toml -D variant=-shift -D power_mode=shift \
#     -D 'workload=+test=scan_shift +period_ns=40' -D window_start=shift_start_ns -D window_end=shift_end_ns
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
window_start = "workload_start_ns"
window_end = "workload_end_ns"

[files]
synth = "build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base/1_2_yosys.v"
odb = "build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base/6_final.odb"
gds = "build/flow/tia_channel/results/ihp-sg13g2/tia_channel/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tia_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tia_channel/capture.sdc"]

# PORT BUDGETS
# The partition's share of each path that crosses its edge, as its SDCs give them.
[[timing.port]]
name = "tdc*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv", "tb/sram_models/tia_sram_faults.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# BIST AGAINST SRAM FAULTS
# The SRAM models above inject the cell faults that each run names, and the bench requires
# exactly the fail flags of those SRAMs.
[[extra_bench]]
top = "tia_bist_fault_tb"
files = ["rtl/tia_sync.sv", "rtl/tia_reset_sync.sv", "rtl/tia_reset_edge_sync.sv", "rtl/tia_clock_buffer.sv", "rtl/tia_clock_inverter.sv",
    "rtl/tia_clock_mux.sv", "rtl/tia_scan_ctrl.sv", "rtl/tia_time_base.sv", "rtl/tia_sequencer.sv", "rtl/tia_mbist.sv",
    "rtl/tia_regbus.sv", "rtl/tia_ahb_slave.sv", "rtl/tia_ahb_bridge_fab.sv", "rtl/tia_ahb_bridge_meas.sv", "rtl/tia_irq.sv",
    "rtl/tia_boundary.sv", "rtl/tia_top.sv", "tb/tia_ahb_master.sv", "tb/tia_bist_fault_tb.sv"]

[extra_bench.plusargs]
clean = ""
faults_1 = """+sram_fault0=u_channel0.u_hist_ram,read_a,300,7 +sram_fault1=u_channel0.u_sum_ram,write_a,0,0 \
+sram_fault2=u_channel0.u_count_ram,disturb,255,15 +sram_fault3=u_channel1.u_hist_ram,write_b,511,31 \
+sram_fault4=u_channel1.u_sum_ram,read_b,128,16 +sram_fault5=u_channel1.u_count_ram,stuck1,17,3 \
+sram_fault6=u_channel2.u_hist_ram,stuck0,256,20 +sram_fault7=u_channel2.u_sum_ram,read_a,255,31 \
+sram_fault8=u_channel2.u_count_ram,write_a,77,8 +sram_fault9=u_channel3.u_hist_ram,read_b,0,0 \
+sram_fault10=u_channel3.u_sum_ram,disturb,200,12"""
faults_2 = """+sram_fault0=u_channel0.u_hist_ram,write_b,1,30 +sram_fault1=u_channel0.u_sum_ram,read_b,254,2 \
+sram_fault2=u_channel1.u_hist_ram,read_a,511,0 +sram_fault3=u_channel1.u_sum_ram,disturb,0,31 \
+sram_fault4=u_channel1.u_count_ram,write_a,255,15 +sram_fault5=u_channel2.u_sum_ram,write_b,64,5 \
+sram_fault6=u_channel2.u_count_ram,read_b,0,0 +sram_fault7=u_channel3.u_hist_ram,write_a,255,9 \
+sram_fault8=u_channel3.u_sum_ram,stuck1,255,0 +sram_fault9=u_channel3.u_count_ram,read_a,1,11"""
faults_3 = """+sram_fault0=u_channel0.u_hist_ram,stuck1,0,31 +sram_fault1=u_channel0.u_sum_ram,stuck0,33,17 \
+sram_fault2=u_channel1.u_count_ram,stuck0,255,15 +sram_fault3=u_channel2.u_hist_ram,disturb,511,1 \
+sram_fault4=u_channel3.u_sum_ram,write_a,128,25 +sram_fault5=u_channel3.u_count_ram,write_b,200,6"""

# UNREAD PORT BITS
[[allow]]
what = "unread_input"
names = ["tb_time[30]", "tb_time[31]", "tb_time[32]", "tb_time[33]", "tb_time[34]",
    "tb_time[35]", "tb_time[36]", "tb_time[37]", "tb_time[38]", "tb_time[39]"]
reason = "timestamps and the NCO take the time base modulo 2^30, so the top ten bits of the shared bus are not read here"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains by placement; scan_out is tied low in the RTL"

# POWER
# The partition is fed over its own TopMetal1 pins, so the grid needs no other sources.
[power]
mode = "$power_mode"
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"
