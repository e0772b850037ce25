# Roraima-SEQ port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
corner = "SS"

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
name = "rx*_clk"
modes = ["func"]
period_ns = 1.27987
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# Outline: 92 x 81 um, which routes at the 58% utilization
[[goal]]
figure = "die_area_um2"
max = 7452
