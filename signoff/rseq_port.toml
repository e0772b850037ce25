include = "signoff/rseq_port.limits.toml"
design = "designs/rseq_port.json"

[files]
synth = "build/rseq_port/synth/rseq_port.v"
def = "build/rseq_port/final.def"
gds = "build/rseq_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rseq_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rseq_port.shift.sdc"]

# Port budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "pipe_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "nack_ready"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "link_enable"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "link_session*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "nack_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "space_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "rx*_valid"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.write_gray", "u_eb*.read_gray", "u_eb*.overflow_toggle"]
reason = "Gray-coded elastic-buffer pointers and the overflow toggle, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_eb*.entries"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx0_rst_n", "rx1_rst_n"]
modes = ["func"]
reason = "lane resets from the PCS, each into its lane and core reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rx*_lane_reset.stage*"]
modes = ["func"]
reason = "the core reset also clears the write side of each elastic buffer through its lane reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx0_rst_n", "rx1_rst_n"]
modes = ["shift"]
reason = "scan_mode forces every reset synchronizer output inactive, so the lane resets reach no chain in shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[power]
mode = "func"
