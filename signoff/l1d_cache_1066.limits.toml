# Kimzeyite-L1D top level, 1,066 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power scaled from 933 MHz by frequency
[power]
macro_mw.fakeram_256x128 = 1.61
macro_mw.fakeram7_256x32 = 0.58

# transition and hold uncertainty of the second stepping
[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# the statement of work's port budgets, since the wire across the core and the neighbours' registers keep their delays
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fill_*", "evict_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_load_rate"
min = 1.9

# the released outline (534.6 x 267.3 um)
[[goal]]
figure = "die_area_um2"
max = 142900
