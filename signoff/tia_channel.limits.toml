kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS BY MODE
[[timing.clock]]
name = "clk_meas"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_shift"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# OUTLINE AT RTL FREEZE
# Die 1,382.88 x 865.62 um: the core that holds cells, scan flops and SRAMs at 52% utilization and 1.6:1.
[[goal]]
figure = "die_area_um2"
min = 1196000
max = 1198000
