kind = "block"
kit = "asap7"
cells = 66000                       # planned standard cells at QUEUE_DEPTH 24; the size check allows 1.5 times

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.5

# CORNERS
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# PORTS
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wku_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "agu_*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_loads_per_cycle"
min = 3.5

[[goal]]
figure = "bench_dispatch_issue_cycles"
max = 7

[[goal]]
figure = "bench_replay_issue_cycles"
max = 5

# OUTLINE
# The derivative's slot in the next chip's core tile: release 1.0's height of 81.00 um between the same neighbours,
# and at most 90% of release 1.0's die (26,213.4 um2), so at most 291.26 um wide.
[[goal]]
figure = "die_area_um2"
max = 23592.0

[[goal]]
figure = "die_height_um"
min = 80.99
max = 81.01
