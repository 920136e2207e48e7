kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline of the partition at 52% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 13250

# release 1.1, area recovery: standard-cell area at most 4,700 um2 (4,772.2 in release 1.0, of which 178.5 are
# 2,449 hold buffers), and the logic's power, the macros apart, not above release 1.0's 10.39 mW
[[goal]]
figure = "cell_area_um2"
max = 4700

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.40
