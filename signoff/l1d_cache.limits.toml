# Kimzeyite-L1D top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_256x32 = 0.5

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.071
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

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

# outline at 2:1 over four banks with 12 um channels and the band (534.6 x 267.3 um), from the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 142900
