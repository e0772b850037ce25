# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Hold scan on, so that the core and cfg clock muxes, and the lane clock muxes
# inside the partitions, pass scan_clk and every flop shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lane clock muxes inside the partitions take scan_clk in shift, so the
# lane clock pins drive nothing that shifts. Hold them still to leave them out.
set_case_analysis 0 [get_ports p*_rx*_clk]

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs with a typical view only
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set scan [at_mean_arrival scan_clk]

# Tester inputs and outputs
# The tester drives its inputs at least 100 ps (1% of the shift period) after
# the shift edge and holds the functional ones steady. The partitions' views
# keep their functional hold checks in this mode, and a 0 ps minimum would
# pad those inputs with hold cells that cost the functional setup.
set tester_inputs [get_ports -filter "direction == input" {scan_in* in0_* in1_* p*_tx_* p*_rx*_valid p*_rx*_data* reg_*}]
set_input_delay {*}$scan -max 4000 $tester_inputs
set_input_delay {*}$scan -min 100 $tester_inputs
set tester_outputs [all_outputs]
set_output_delay {*}$scan -max 4000 $tester_outputs
set_output_delay {*}$scan -min 0 $tester_outputs

# Resets
# The resets stay asynchronous in shift and reach only the reset synchronizers,
# whose outputs scan_mode holds inactive. Bound their delay and drop the hold
# and removal checks.
set resets [get_ports {core_rst_n cfg_rst_n p*_rx*_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
