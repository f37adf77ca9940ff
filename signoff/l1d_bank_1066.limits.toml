# Kimzeyite-L1D bank partition, 1,066 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power scaled from 933 MHz by frequency
[power]
macro_mw.fakeram_256x128 = 1.61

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

# the released outline (103.788 x 145.260 um)
[[goal]]
figure = "die_area_um2"
max = 15080
