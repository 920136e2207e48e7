kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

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

[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["src_*", "desc_*", "dst_*", "size_*", "done_*", "scan_*", "test_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["src_*", "desc_*", "dst_*", "size_*", "done_*", "reg_*", "scan_*", "test_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_sustained_bytes_per_cycle"
min = 15.0

# outline of the block from four partitions at 52% utilization, the spine and the channels, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 63900

# release 1.1, area recovery: standard-cell area at most 3,650 um2 (3,916.7 in release 1.0, of which 575.8 are
# 7,898 hold buffers), and the top's own logic power, the engines and the offset table apart, not above
# release 1.0's 5.35 mW
[[goal]]
figure = "cell_area_um2"
max = 3650

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 5.36
