include = "signoff/tia_channel.limits.toml"
design = "designs/tia_channel.json"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains by placement; scan_out is tied low in the RTL"
