# Port partition settings

# Views
set flow_vts {LVT RVT SLVT}
set macro_lefs {}
proc macro_libs {corner} {
  return {}
}

# Floorplan
# The height gives 58% routed utilization less a point of margin, from the
# growth of the routed run below
set die_size {92.0 81.0}
set core_space 1.08
set min_routing_layer M2
set max_routing_layer M6

# Pins by edge: each group takes a share of its edge, west to east or south
# to north, and ordered groups keep their bits in index order
set pin_layers {M3 M5}
set pin_hor_layers {M4}
set pin_exclude {left:* right:*}
set pin_groups {
  {bottom 0.00 0.30 {rx0_*} ordered}
  {bottom 0.30 0.60 {rx1_*} ordered}
  {bottom 0.60 1.00 {tx_*} ordered}
  {top 0.00 1.00 {core_clk core_rst_n pipe_* ack_* nack_* credit_* space_return link_* stat_* scan_*} free}
}

# Fences by data flow: the lane logic at the south edge under its own lane's
# pins, so that the Gray crossings sit beside the lane pins and away from the
# north stubs, and the pipe input registers at the north edge
set fences {
  {rx0 bottom {0.00 0.30} {u_lane_rx0.* u_eb0.* u_rx0_clock_mux.* u_rx0_lane_reset.* u_rx0_core_reset.*}}
  {rx1 bottom {0.30 0.60} {u_lane_rx1.* u_eb1.* u_rx1_clock_mux.* u_rx1_lane_reset.* u_rx1_core_reset.*}}
  {pipe_input top {0.00 1.00} {word_*}}
}
set fence_density 0.60
# The input bands are filled to 35% only, because the hold cells of their
# inputs join no fence and must stand between the pins and the registers that
# capture them
set fence_densities {rx0 0.35 rx1 0.35 pipe_input 0.35}

# Power grid
set pdn_pin_layers {M6}
set pdn_straps {
  {M5 0.120 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
}

# Scan
set scan_chains {
  core_clk {0 1 2 3 4 5}
  rx0_clk {6 7}
  rx1_clk {8 9}
}
# The six core chains hold about 1,070 flops each, which the check allows as
# about 1,000 because the partition's scan ports fix six core chains
set scan_chain_limit 1100
set sync_first_stage {_sync[./]stage1([^0-9A-Za-z_]|$)}
set scan_enable_fanout 24

# Free the kit's delay cells for hold repair, since they give two to four
# times the delay of a buffer of their area (runs/port_delay_cells.rst)
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Ports that the flow times as switching, in the mode given
set flow_free_ports {shift {scan_en scan_mode}}

# Placement
set place_density 0.62
set place_repair_timing 1

# Targets held by the floorplan check
set target_utilization 58.0
# Port buffers, hold delay cells, the tree and repair take the routed area
# 12% over the placed one (runs/port_delay_cells.rst)
set routed_growth 0.12
set pin_sides {
  bottom {rx0_* rx1_* tx_*}
  top {pipe_* ack_* nack_* credit_* space_return link_* stat_*}
}

# Timing scenes after placement
set scene_corners {SS FF}

# Clock tree
# LVT buffers keep the core tree inside its 250 ps of partition insertion, and
# the skew bound leaves 20 ps of the 80 ps limit for routing.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 40
set cts_cluster_size 24
set cts_cluster_diameter 20
# Three stages put the capture flops about 175 ps after the lane pin at SS,
# within 40 ps of the lane's mean arrival. The port skew limit is 64 ps, which
# one stage missed by 16 ps.
set lane_branch_buffers {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Repair after the tree
# The hold margin keeps sign-off's hold above release 1.0's +6.1 ps, which
# the word register's clock gate had taken to +5.8 ps at a margin of 5 ps
set setup_margin 10
set hold_margin 8

# Global route
# M2 and M3 lose a share of their tracks to pin access under the dense rows,
# so the global router must leave that much room for the detailed router.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_setup_floor -80
set route_hold_floor -260
