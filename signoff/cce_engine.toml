include = "signoff/cce_engine.limits.toml"
design = "designs/cce_engine.json"
patience = 4

[vars]
results = "build/cce_engine"
stage = "final"

[files]
synth = "build/cce_engine/1_synth.v"
odb = "$results/$stage.odb"
gds = "$results/final.gds"

# the register files have no power view. The figure is the specification's budget for one 128x64 macro.
[power]
macro_mw.fakeregfile_128x64 = 3.0

[[mode]]
name = "func"
sdc = ["flow/cce_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/cce_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cce_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/cce_engine.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the offset table stands in the top's bench, which tests the engine where it is placed
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

# partition budgets, one set for all four placements
[[timing.port]]
name = ["ctl_reset", "ctl_reset_early"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ctl_start_*", "ctl_idle", "in_*", "out_*", "bist_*", "scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ctl_*", "in_*", "out_*", "bist_*", "scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops, opens the inferred clock gates on scan_en and stitches the chains after global placement"

# test control
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come already synchronized from the top, whose synchronizers take the test-mode bypass, so nothing in the partition reads test_mode; the pin stays in the partition's interface beside scan_en"

# hand-off views, committed in handoff/ and built by make handoff-text
[[rebuilt]]
committed = "handoff/cce_engine.lef"
built = "build/handoff/cce_engine.lef"

[[rebuilt]]
committed = "handoff/cce_engine_slow.lib"
built = "build/handoff/cce_engine_slow.lib"

[[rebuilt]]
committed = "handoff/cce_engine_typical.lib"
built = "build/handoff/cce_engine_typical.lib"

[[rebuilt]]
committed = "handoff/cce_engine_fast.lib"
built = "build/handoff/cce_engine_fast.lib"

[[rebuilt]]
committed = "handoff/cce_engine_func.sdc"
built = "build/handoff/cce_engine_func.sdc"

[[rebuilt]]
committed = "handoff/cce_engine_bist.sdc"
built = "build/handoff/cce_engine_bist.sdc"

[[rebuilt]]
committed = "handoff/cce_engine_shift.sdc"
built = "build/handoff/cce_engine_shift.sdc"

[[rebuilt]]
committed = "handoff/cce_engine_capture.sdc"
built = "build/handoff/cce_engine_capture.sdc"

[[rebuilt]]
committed = "handoff/cce_engine_pins.txt"
built = "build/handoff/cce_engine_pins.txt"

[[rebuilt]]
committed = "handoff/cce_engine_budgets.txt"
built = "build/handoff/cce_engine_budgets.txt"
