include = "signoff/l1d_cache_1066.limits.toml"
design = "g1066/l1d_cache.json"
patience = 3

# The 1,066 MHz grade's top, laid out again from the fourth revision's RTL with the grade's
# REVISION patch, in the released outline and pins, with the grade's bank.
[files]
synth = "build/l1d_cache_1066/synth/l1d_cache.v"
def = "build/l1d_cache_1066/l1d_cache_1066_final.def"
gds = "build/l1d_cache_1066/l1d_cache_1066_final.gds"

[[mode]]
name = "func"
sdc = ["g1066/constraints/l1d_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["g1066/constraints/l1d_cache.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank_1066/views/l1d_bank.lef"
gds = "build/l1d_bank_1066/l1d_bank_1066_final.gds"
lib = { slow = "build/l1d_bank_1066/views/l1d_bank_slow.lib", typical = "build/l1d_bank_1066/views/l1d_bank_typical.lib", fast = "build/l1d_bank_1066/views/l1d_bank_fast.lib" }
report = "build/signoff/l1d_bank_1066/report.json"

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

# planted faults
[[fault]]
name = "revision_reads_4"
patch = "tests/faults/g1066_revision_reads_4.patch"
fails = "bench:run/test=regs,period_ns=0.937"
