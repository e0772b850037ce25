# Port partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The top drives the scan_clk pin from its core clock mux, so in this mode the
# pin carries the core clock, which reaches no register behind the lane muxes.
create_clock -name core_clk -period 914.28 [get_ports {core_clk scan_clk}]
create_clock -name rx0_clk -period 1279.87 [get_ports rx0_clk]
create_clock -name rx1_clk -period 1279.87 [get_ports rx1_clk]

# Hold scan off, so that each lane clock mux passes its lane clock and every
# flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]

# Pipe, grant and plane controls from the top
# These come from top registers in the trunk strip beside the north edge, and
# the partition registers them at that edge.
set from_top [get_ports -filter "direction == input" {pipe_* nack_* link_*}]
set_input_delay {*}$core -max 300 $from_top
set_input_delay {*}$core -min 0 $from_top

# Core reset from the top
# The top drives core_rst_n from its last reset register, which stands beside
# the partition's north edge, so the outside budget is 150 ps and the top must
# deliver the reset within it. The larger pipe budget would spend the 500 ps
# bound to the lane reset synchronizers before the reset enters the partition.
set_input_delay {*}$core -max 150 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Flits, space and status to the top
set to_top [get_ports -filter "direction == output" {ack_* nack_* credit_* space_* link_* stat_*}]
set_output_delay {*}$core -max 300 $to_top
set_output_delay {*}$core -min 0 $to_top

# MAC transmit port
# The top leaves 365 ps outside its own pins, and its port buffer and the wire
# from its pin to the partition pin take up to 100 ps more, so the partition
# must take tx_ready 465 ps after the clock.
set_input_delay {*}$core -max 465 [get_ports tx_ready]
# The top launches tx_ready from its own mean clock arrival, which stands up to
# 45 ps before this partition's registers at FF (its clock pin is 25 to 35 ps
# early and its tree adds about 65 ps). The hold budget counts that, so the hold
# delay sits at this pin rather than in buffers at the top's port.
set_input_delay {*}$core -min -45 [get_ports tx_ready]
set tx_outputs [get_ports -filter "direction == output" tx_*]
# The outputs cross the same wire and port buffer on their way to the top's
# pins, where 365 ps remain outside, so the partition leaves 465 ps to them.
set_output_delay {*}$core -max 465 $tx_outputs
# The hold budget stays at 0 for the same reason as at the input.
set_output_delay {*}$core -min 0 $tx_outputs

# Receive lanes, against the lane clock pin
foreach lane {0 1} {
  set lane_inputs [get_ports "rx${lane}_valid rx${lane}_data*"]
  set_input_delay -clock rx${lane}_clk -max 450 $lane_inputs
  set_input_delay -clock rx${lane}_clk -min 0 $lane_inputs
}

# Scan ports, each on the clock of its chain
# The tester holds scan_in and ignores scan_out in this mode, so they keep only
# a small outside budget.
set lane0 [at_mean_arrival rx0_clk]
set lane1 [at_mean_arrival rx1_clk]
foreach chain {0 1 2 3 4 5 6 7 8 9} {
  set clock [expr {$chain < 6 ? $core : ($chain < 8 ? $lane0 : $lane1)}]
  set_input_delay {*}$clock -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Lane resets
# The PCS releases a lane reset without a clock, and only reset synchronizers
# take it. Bound the delay to them and drop the hold and removal checks, since
# the synchronizers make the release safe on their own clocks.
set lane_resets [get_ports {rx0_rst_n rx1_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# The core reset also clears the write side of each elastic buffer through the
# lane reset synchronizer, a crossing into the lane clock. Bound it like the
# lane resets and drop its hold and removal checks there.
set lane_reset_flops [get_cells {u_rx0_lane_reset.stage* u_rx1_lane_reset.stage*}]
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n] -to $lane_reset_flops
set_false_path -hold -from [get_ports core_rst_n] -to $lane_reset_flops

# Elastic buffers
foreach lane {0 1} {
  # The write pointer is Gray coded, so each bit may land a cycle apart. Bound
  # the bus to the first synchronizer stage in core_clk and drop its hold check.
  set write_sync [get_cells u_eb${lane}.u_write_gray_sync.stage1*]
  set_max_delay 500 -ignore_clock_latency -from [get_clocks rx${lane}_clk] -to $write_sync
  set_false_path -hold -from [get_clocks rx${lane}_clk] -to $write_sync

  # The read pointer is Gray coded too. Bound it into the lane clock the same
  # way.
  set read_sync [get_cells u_eb${lane}.u_read_gray_sync.stage1*]
  set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
  set_false_path -hold -from [get_clocks core_clk] -to $read_sync

  # The overflow toggle changes at most once per lane word and is synchronized
  # into core_clk. Bound it and drop its hold check.
  set overflow_sync [get_cells u_eb${lane}.u_overflow_sync.stage1*]
  set_max_delay 500 -ignore_clock_latency -from [get_clocks rx${lane}_clk] -to $overflow_sync
  set_false_path -hold -from [get_clocks rx${lane}_clk] -to $overflow_sync

  # An entry is read in core_clk only after the synchronized write pointer
  # shows it written, two core cycles after its last write. Bound the words
  # through the read mux and drop their hold check.
  set entries [get_cells u_eb${lane}.entries*]
  set_max_delay 500 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
  set_false_path -hold -from $entries -to [get_clocks core_clk]
}
