# Kimzeyite-L1D bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.4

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

# outline at 52% utilization, 1.4:1 (103.788 x 145.260 um), from the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15080
