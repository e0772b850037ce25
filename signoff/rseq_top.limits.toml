# Roraima-SEQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 0.5

# Clocks
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.91428
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "p*_rx*_clk"
modes = ["func"]
period_ns = 1.27987
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# Ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in*_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "p*_tx_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "p*_rx*_data*"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "p*_rx*_valid"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput and elastic buffers
[[goal]]
figure = "bench_tx_util_permille"
min = 990

[[goal]]
figure = "bench_eb_errors"
max = 0

# Outline: the 840 x 420 um bounding box of the L
[[goal]]
figure = "die_area_um2"
min = 352800
max = 352800
