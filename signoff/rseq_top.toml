include = ["signoff/rseq_top.limits.toml", "signoff/rseq_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rseq_top/synth/rseq_top.v"
def = "build/rseq_top/final.def"
gds = "build/rseq_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rseq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rseq_top.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rseq_port"
lef = "build/rseq_port/handoff/rseq_port.lef"
gds = "build/rseq_port/final.gds"
lib = { slow = "build/rseq_port/handoff/rseq_port_SS.lib", typical = "build/rseq_port/handoff/rseq_port_TT.lib", fast = "build/rseq_port/handoff/rseq_port_FF.lib" }

# Port budgets beyond the specification's
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [1.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request", "u_reg_block.ack_core"]
reason = "register-port request and acknowledge levels, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.session"]
reason = "SESSION, a cfg-side level that changes only between accesses; the core takes it once two synchronized samples agree"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.held_addr", "u_reg_block.held_write", "u_reg_block.held_wdata", "u_reg_block.rdata_core"]
reason = "access and read data held while the request or acknowledge is up, taken on the synchronized level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each into a reset_sync"

[[crossing]]
scheme = "other"
from = ["p*_rx*_rst_n"]
to = ["u_port*.rx*_rst_n"]
modes = ["func"]
reason = "lane resets pass straight to the partitions, whose reset synchronizers the partition's own run checks"

[[crossing]]
scheme = "other"
from = ["port_reset_n"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "the registered core reset also clears each partition's lane write side through its lane reset synchronizers, checked in the partition's own run"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "p*_rx*_rst_n"]
modes = ["shift"]
reason = "scan_mode forces every reset synchronizer output inactive, so the resets reach no chain in shift"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface ignores the two low address bits"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[power]
mode = "func"

# Power of release 1.1: at least 15% below release 1.0's 251.2 mW on the same
# workload run and settings
[[goal]]
figure = "power_mw"
max = 213.5
