include = "signoff/l1d_cache.limits.toml"
design = "eco/rev4/l1d_cache.json"
patience = 3

# rev3: the third revision's final results; rev4: the fourth revision's top; bank: the third
# revision's bank, which the fourth revision keeps
[vars]
rev3 = "build/rev3/l1d_cache/results/asap7/l1d_cache/rev3"
rev4 = "build/rev4/l1d_cache"
bank = "build/rev3/l1d_bank"

# The change is held to the netlist synthesized from the changed RTL.
[files]
synth = "build/rev4/synth/l1d_cache.v"
def = "$rev4/l1d_cache_final.def"
gds = "$rev4/l1d_cache_final.gds"

# The 75 ps transition limit stands in the second revision's constraints, and the electrical
# check holds every pin to it. The locked limits keep max_slew_ns at 0.100, which an including
# file cannot set again.
[[mode]]
name = "func"
sdc = ["eco/constraints/l1d_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/l1d_cache.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "l1d_bank"
lef = "$bank/views/l1d_bank.lef"
gds = "$bank/l1d_bank_final.gds"
lib = { slow = "$bank/views/l1d_bank_slow.lib", typical = "$bank/views/l1d_bank_typical.lib", fast = "$bank/views/l1d_bank_fast.lib" }
report = "build/signoff/l1d_bank_rev3/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asynchronous and enters through its own two-flop synchronizer"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.clk_ack", "u_tag_ctrl.init_done"]
reason = "four-phase request and acknowledge, and the clk side's up state, which is the tag sweep's done register, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.clk_rdata"]
reason = "held words, taken only after the synchronized request or acknowledge shows them settled"

# address bits below the line and below the chunk
[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "fill_addr[5]",
  "st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]", "st_req_addr[3]"]
reason = "the interface ignores bits 5:0 of a fill's line address and bits 3:0 of a store's chunk address"

# The change is made in metal alone: the third revision's cells, fill included, keep their
# masters and places, and the clock tree its cells and sinks but for the freeze register.
[frozen]
start = "$rev3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g055_dff0"]
reason = "COUNT_FREEZE is the spare flip-flop of group 55, whose clock pin moves from its tie to the clock leaf of LB_ENABLE's register and so becomes a sink of the tree"

# planted faults
[[fault]]
name = "fill_count_while_frozen"
patch = "tests/faults/fill_count_while_frozen.patch"
fails = "bench:run/test=regs"

[[fault]]
name = "revision_reads_3"
patch = "tests/faults/revision_reads_3.patch"
fails = "bench:run/test=regs"
