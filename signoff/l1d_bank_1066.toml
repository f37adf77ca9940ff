include = "signoff/l1d_bank_1066.limits.toml"
design = "g1066/l1d_bank.json"

# The 1,066 MHz grade's bank, laid out again from the fourth revision's RTL with the grade's
# REVISION patch, in the released outline and pins.
[files]
synth = "build/l1d_bank_1066/synth/l1d_bank.v"
def = "build/l1d_bank_1066/l1d_bank_1066_final.def"
gds = "build/l1d_bank_1066/l1d_bank_1066_final.gds"

[[mode]]
name = "func"
sdc = ["g1066/constraints/l1d_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["g1066/constraints/l1d_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The bank is tested where it stands, in the top's testbench, which also builds the top's 256x32.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The top's share of each path across the bank's edge is the first grade's scaled to the grade's
# cycle less setup uncertainty (specification, The 1,066 MHz grade). The way enable reaches the
# macro pins in the same cycle, so its budget is the tightest input.
[[timing.port]]
name = ["rd_way_en*"]
input_ns = [0.0, 0.501]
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
input_ns = [0.0, 0.522]
output_ns = [0.0, 0.697]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chain is stitched after placement"
