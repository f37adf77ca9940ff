include = "signoff/l1d_bank.limits.toml"
design = "eco/rev3/l1d_bank.json"

# rev2: the second revision's final results; rev3: the third's
[vars]
rev2 = "build/eco/l1d_bank/results/asap7/l1d_bank/eco"
rev3 = "build/rev3/l1d_bank"

# The bank's logic is the second revision's, so its final netlist is the reference.
[files]
synth = "$rev2/6_final.v"
def = "$rev3/l1d_bank_final.def"
gds = "$rev3/l1d_bank_final.gds"

# The 75 ps transition limit stands in the second revision's constraints, and the electrical
# check holds every pin to it. The locked limits keep max_slew_ns at 0.100, which an including
# file cannot set again.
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
reason = "scan flip-flops are swapped in after the floorplan and the chain is stitched after placement; the second revision's final netlist has them"

# The second revision's cells keep their places and logic; the spare groups are new cells with
# tied inputs and open outputs, and their flip-flops have a tied clock.
[frozen]
start = "$rev2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare groups for a later metal-only change, added on free sites with every input tied and every output open"
