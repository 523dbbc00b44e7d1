# ring_tile: the specification's limits for the hardened tile

kind = "block"
kit  = "asap7"

# Planned size 33,500 cells; the ceiling is twice that
cells = 67000

[limits]
# 3% at 1.25 x peak power is 2.4% at the workload's power,
# shared as 0.5% in the tile and 1.9% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "me_off"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.021]

# Outline at the RTL freeze: 62% utilization with scan flops, 2.15:1,
# 140.72 x 65.34 um
[[goal]]
figure = "die_area_um2"
max    = 9200
