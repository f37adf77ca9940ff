include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

# base: the first revision's final results; eco: the second revision's
[vars]
base = "build/l1d_bank/results/asap7/l1d_bank/base"
eco = "build/eco/l1d_bank"

# The ECO is held to the first revision's final netlist, which has the scan chain.
[files]
synth = "$base/6_final.v"
def = "$eco/l1d_bank_final.def"
gds = "$eco/l1d_bank_final.gds"

# The 75 ps transition limit stands in the constraints, and the electrical check holds every pin
# to it. The locked limits keep max_slew_ns at 0.100, which an including file cannot set again.
[[mode]]
name = "func"
sdc = ["eco/constraints/l1d_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/l1d_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The bank is tested where it stands, in the top's testbench, which also builds the top's 256x32.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the way enable reaches the macro pins in the same cycle, so its budget is the tightest input
[[timing.port]]
name = ["rd_way_en*"]
input_ns = [0.0, 0.576]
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
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "synthesis"
reason = "scan flip-flops are swapped in after the floorplan and the chain is stitched after placement; the first revision's final netlist has them"

# Only sizes, buffers and places of data-path cells may change.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
