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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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
