# Top level, functional mode

source /opt/signoff/sdc.tcl

set planes {0 1 2 3 4 5 6 7}
set lanes {0 1}

# Clocks
create_clock -name core_clk -period 914.28 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
foreach plane $planes {
  foreach lane $lanes {
    set name p${plane}_rx${lane}_clk
    create_clock -name $name -period 1279.87 [get_ports $name]
  }
}
set lane_clocks [get_clocks p*_rx*_clk]

# Hold scan off, so that the core and cfg clock muxes pass their functional
# clocks and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup 30 $lane_clocks
set_clock_uncertainty -hold 8 [all_clocks]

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

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Ingress pipes
set ingress_inputs [get_ports -filter "direction == input" {in0_* in1_*}]
set_input_delay {*}$core -max 410 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set ingress_outputs [get_ports -filter "direction == output" {in0_* in1_*}]
set_output_delay {*}$core -max 410 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# MAC transmit ports
set tx_inputs [get_ports -filter "direction == input" p*_tx_*]
set_input_delay {*}$core -max 365 $tx_inputs
set_input_delay {*}$core -min 0 $tx_inputs
set tx_outputs [get_ports -filter "direction == output" p*_tx_*]
set_output_delay {*}$core -max 365 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs

# Receive lanes, against each lane clock pin
foreach plane $planes {
  foreach lane $lanes {
    set prefix p${plane}_rx${lane}
    set lane_inputs [get_ports "${prefix}_valid ${prefix}_data*"]
    set_input_delay -clock ${prefix}_clk -max 450 $lane_inputs
    set_input_delay -clock ${prefix}_clk -min 0 $lane_inputs
  }
}

# The registered core reset also enters the lane reset synchronizers inside
# each partition, a crossing into the lane clocks. Bound it there and drop its
# hold and removal checks against the lane clocks.
set port_resets [get_pins u_port*/core_rst_n]
set_max_delay 500 -ignore_clock_latency -through $port_resets -to $lane_clocks
set_false_path -hold -through $port_resets -to $lane_clocks

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$cfg -max 1600 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set register_outputs [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg -max 1600 $register_outputs
set_output_delay {*}$cfg -min 0 $register_outputs

# Scan ports, each on the clock of its chain
# The tester holds scan_in and ignores scan_out in this mode, so they keep only
# a token outside budget of 20 ps, which leaves the feedthroughs to the far
# partitions the whole period. Bits 10P to 10P+9 pass to partition P, whose chains
# 0 to 5 are on core_clk, 6 and 7 on lane 0 and 8 and 9 on lane 1. Bits 80 to
# 97 are the top's core chains and bit 98 is the cfg chain.
for {set bit 0} {$bit < 99} {incr bit} {
  if {$bit < 80} {
    set plane [expr {$bit / 10}]
    set chain [expr {$bit % 10}]
    if {$chain < 6} {
      set clock $core
    } else {
      set clock [list -clock p${plane}_rx[expr {$chain < 8 ? 0 : 1}]_clk]
    }
  } elseif {$bit < 98} {
    set clock $core
  } else {
    set clock $cfg
  }
  set_input_delay {*}$clock -max 20 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$clock -max 20 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$bit\]"]
}

# Resets
# The core, cfg and lane resets arrive without a clock and reach only reset
# synchronizers (the lane resets those inside the partitions). Bound their
# delay and drop the hold and removal checks, since the synchronizers make the
# release safe on their own clocks.
set resets [get_ports {core_rst_n cfg_rst_n p*_rx*_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions' views check their lane reset pins against the lane and core
# clocks, which leaves an unclocked reset unconstrained there. Launch each lane
# reset on its own lane clock at the pin, and the bound above still holds it.
foreach plane $planes {
  foreach lane $lanes {
    set_input_delay -clock p${plane}_rx${lane}_clk 0 [get_ports p${plane}_rx${lane}_rst_n]
  }
}

# Register port
# The request is a level taken by a sync_2ff in core_clk. Bound it into the
# first stage and drop the hold check there.
set request_sync [get_cells u_reg_block.u_request_sync.stage1*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# The acknowledge is a level taken by a sync_2ff in cfg_clk. Bound it the
# same way.
set ack_sync [get_cells u_reg_block.u_ack_sync.stage1*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $ack_sync
set_false_path -hold -from [get_clocks core_clk] -to $ack_sync

# SESSION changes only between accesses, and the core side takes it once two
# synchronized samples agree. Bound it into its first stage and drop the hold
# check there.
set session_sync [get_cells u_reg_block.u_session_sync.stage1*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks cfg_clk] -to $session_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $session_sync

# The held address, write flag and data stay still from before the request
# rises until after the acknowledge falls, and the core side takes them on the
# synchronized request. Bound them and drop their hold check.
set held [get_cells {u_reg_block.held_addr* u_reg_block.held_write* u_reg_block.held_wdata*}]
set_max_delay 500 -ignore_clock_latency -from $held -to [get_clocks core_clk]
set_false_path -hold -from $held -to [get_clocks core_clk]

# The read data stays still while the acknowledge is up, and the cfg side takes
# it on the synchronized acknowledge. Bound it and drop its hold check.
set read_data [get_cells u_reg_block.rdata_core*]
set_max_delay 500 -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
