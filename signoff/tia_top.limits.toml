kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS BY MODE
[[timing.clock]]
name = "clk_meas"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS BY MODE
[[timing.port]]
name = "tdc*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_edge_rate_meps"
min = 470.0

# OUTLINE AT RTL FREEZE
# Die 5,730.72 x 1,149.12 um: four partition outlines in a row with 40 um channels, at 5:1.
[[goal]]
figure = "die_area_um2"
min = 6579000
max = 6592000
