kind = "block"
kit = "asap7"
cells = 66000                       # planned standard cells at QUEUE_DEPTH 24; the size check allows 1.5 times

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The register files' power for IR analysis, scaled from 800 MHz to 900 MHz.
[power]
macro_mw.fakeregfile_128x64 = 3.375
macro_mw.fakeregfile_32x46 = 1.6875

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
# The 900 MHz grade: core clock 1.111 ns in functional operation; ring clock and scan shift unchanged.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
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
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

# PORTS
# The neighbours run at the same grade, so the core-clock budgets keep their share of the period at 800 MHz:
# dispatch in at 48%, wakeup tags in at 40%, AGU results in at 35.2%, credits and issue out at 44% (output delay 56%).
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_pct = [0.0, 48.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wku_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_pct = [0.0, 56.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "agu_*"
modes = ["func"]
input_pct = [0.0, 35.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_pct = [0.0, 56.0]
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
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.622]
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
# The grade takes the slot of release 1.0: a 4:1 die of 323.62 x 81.00 um.
[[goal]]
figure = "die_area_um2"
min = 26212.0
max = 26214.5

[[goal]]
figure = "die_width_um"
min = 323.60
max = 323.64
