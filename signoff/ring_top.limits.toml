# ring_top: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic 29,000 cells; the ceiling is twice that
cells = 58000

[limits]
# 3% at 1.25 x peak power is 2.4% at the workload's power,
# shared as 0.5% in the tile and 1.9% at the top
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis is at least 3.0 mW per 256x128 and 1.2 mW per
# 256x32. The macros' own views give 3.9 mW each with their clock running
# every cycle, as it does, so nothing is added to them here.

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "me_off"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["aclk"]
modes          = ["func", "me_off"]
period_ns      = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name      = ["eng*"]
modes     = ["func", "me_off"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name      = ["tbus_*"]
modes     = ["func", "me_off"]
input_ns  = [0.0, 0.319]
output_ns = [0.0, 0.319]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func", "me_off"]
input_ns  = [0.0, 0.709]
output_ns = [0.0, 0.709]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one flit per hop per cycle on each lane
[[goal]]
figure = "bench_hop_rate_pct"
min    = 95

# Outline at the RTL freeze: eight tiles, channels and the west and east
# regions, 1,442.0 x 92.34 um
[[goal]]
figure = "die_area_um2"
max    = 133200
