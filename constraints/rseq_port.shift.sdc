# Port partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The top's core clock mux passes scan_clk to the core_clk pin in shift, so both
# pins carry one clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

# Hold scan on, so that the lane clock muxes pass scan_clk and every flop
# shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set scan [at_mean_arrival scan_clk]

# Tester inputs and outputs
set tester_inputs [get_ports -filter "direction == input" {scan_in* pipe_* nack_* link_* tx_* rx0_valid rx0_data* rx1_valid rx1_data* core_rst_n}]
set_input_delay {*}$scan -max 4000 $tester_inputs
set_input_delay {*}$scan -min 0 $tester_inputs
set tester_outputs [all_outputs]
set_output_delay {*}$scan -max 4000 $tester_outputs
set_output_delay {*}$scan -min 0 $tester_outputs

# Lane resets
# The lane resets stay asynchronous in shift and reach only the reset
# synchronizers, whose outputs scan_mode holds inactive. Bound the delay and
# drop the hold and removal checks.
set lane_resets [get_ports {rx0_rst_n rx1_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# The core reset enters the lane reset synchronizers too. These flops are in
# no chain and scan_mode holds their outputs inactive, so drop the hold and
# removal checks of the reset there. Its recovery check against scan_clk
# stays.
set lane_reset_flops [get_cells {u_rx0_lane_reset.stage* u_rx1_lane_reset.stage*}]
set_false_path -hold -from [get_ports core_rst_n] -to $lane_reset_flops
