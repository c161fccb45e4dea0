include = "signoff/tia_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/tia_top/results/ihp-sg13g2/tia_top/base/1_2_yosys.v"
odb = "build/flow/tia_top/results/ihp-sg13g2/tia_top/base/6_final.odb"
gds = "build/flow/tia_top/results/ihp-sg13g2/tia_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tia_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tia_top/capture.sdc"]

# TEST CLOCK IN FUNCTIONAL MODE
# The pin may toggle in functional mode, where test_mode holds the divider in reset.
[[timing.clock]]
name = "clk_test"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS
# The scan pins are idle in functional mode, and their SDC keeps them timed there too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PARTITION AND ITS SRAMS
[[macro]]
name = "tia_channel"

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
reason = "the flow stitches the top's own chains 32 to 34 by placement; their scan_out pins are tied low in the RTL"
