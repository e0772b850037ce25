# Top level settings

# Views
set flow_vts {LVT RVT SLVT}
set port_views $::env(PORT_VIEWS)
set macro_lefs [list \
  $fakeram_dir/fakeram7_256x256.lef \
  $fakeram_dir/fakeram7_256x32.lef \
  $fakeram_dir/fakeram_256x64.lef \
  $port_views/rseq_port.lef]
proc macro_libs {corner} {
  set libs [lmap name {fakeram7_256x256 fakeram7_256x32 fakeram_256x64} {
    file join $::platform_dir lib NLDM $name.lib
  }]
  lappend libs [file join $::port_views rseq_port_$corner.lib]
  return $libs
}

# Floorplan
set die_size {840.0 420.0}
# The core stands 1.08 um in from the die edge, so that the straps end clear
# of the edge pins, which the M5 straps beside them broke six rules with
set core_space 1.08
set min_routing_layer M2
set max_routing_layer M7

# The north-east quarter is the telemetry block
set blocked_area {420.0 210.0 840.0 420.0}

# Partitions in a row along the south edge, the trunk strip above them
# Placement snaps each partition to the grid, which widened one channel to
# 12.11 um at a nominal 12, so the row is laid out at 11.8. The row stands
# 5.4 um up, so that eight rows under it hold the port buffers beside the
# partition pins, which in the channels cost the transmit ready 60 ps of wire.
set partition_row {master rseq_port y 5.4 channel 11.8}
# Repair put 500 buffers of the trunk's nets into the channel under the
# trunk, whose 837 tracks then could not carry the 1,212 nets in and out of
# it. Cells keep to the channels' lowest 20 um, for the core reset.
set channel_keepout 20.0
set trunk_height 50.0
set lower_leg_top 210.0

# Sequence table and descriptor pairs in the lower west leg: master, x, channel
set leg_pairs {
  fakeram7_256x32 60.0 16.0
  fakeram_256x64 200.0 16.0
}

# Replay banks in the upper west leg, pipe 0 in the west half
set bank_field {master fakeram7_256x256 x2 420.0 y1 216.0 channel 24.0 pair_gap 6.0 row_gap 8.0}

# The register port's own registers stand at the north edge of the west leg,
# beside the register port pins; the core side of the register block stays
# with the control it serves, because its static settings feed deep logic
# there (runs/top_fences.rst)
# The core reset synchronizer stands in the channel above the core_rst_n pin,
# so that the raw reset reaches it well within its 500 ps bound. The trunk's
# last repeater broadcasts each pipe's word to all eight partitions, so it
# stands at the middle of the trunk.
set fences {
  {register_port box {0 $bank_top 420 420} {u_reg_block.*} cfg_clk}
  {core_reset box {414 0 426 20} {u_core_reset.*} core_clk}
  {trunk box {380 $trunk_bottom 460 $trunk_top} {u_pipe_bus.trunk_*} core_clk}
}
set fence_density 0.60

# Pins
set partition_pins {rx0_* rx1_* tx_*}
set clock_channel {u_port3 u_port4}
set clock_pins {core_clk core_rst_n}
set clock_pin_layer M5
set pin_layers {M5 M7}
# West-edge pins stay off M6, whose straps reach the die edge and shorted
# 66 of them in the first detailed route
set pin_hor_layers {M4}
set pin_groups {
  {left 0.37 0.63 {in0_* in1_*} free}
  {left 0.05 0.33 {scan_*} free}
  {top 0.02 0.48 {reg_* cfg_clk cfg_rst_n} free}
}
set pin_exclude {top:420-840 right:* bottom:*}

# Power grid: M9 straps carry the sources. M8 and M9 carry no signal at the
# top, so each net takes 2 um in every 10 um on both, the widest strap that
# the deck allows; that keeps the drop from a source to its neighbours within
# the specification's share (*Roraima-SEQ specification*, Power).
# The first M5 strap stands 2.7 um in, clear of the west-edge pins' vias.
set pdn_pin_layers {M9}
set pdn_straps {
  {M5 0.120 0.072 5.4 2.700}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 4.856 10.8 1.000}
  {M8 2.000 3.000 10.0 1.500}
  {M9 2.000 3.000 10.0 1.500}
}
set pdn_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 0.078}
  {M8 M9 0.114}
}
# Each memory's supply pins are M4 stripes across its width, 0.096 um wide.
# Over the macros extra M5 straps stand between the core grid's, so that
# every stripe meets a via of each net every 2.7 um; at the core grid's 5.4 um
# pitch the sequence table's macros dropped 10 mV inside their own pins and
# the M5 straps over them. The core grid's M6 joins them.
set pdn_macro_grids {
  {partitions rseq_port {0 0 0 0} {{M6 M7 0.078}}}
  {memories fakeram.* {2 2 2 2} {{M4 M5 {}} {M5 M6 {}}} {{M5 0.120 1.230 2.7 0.675}}}
}

# Scan
set scan_chains {
  core_clk {80 81 82 83 84 85 86 87 88 89 90 91 92 93 94 95 96 97}
  cfg_clk {98}
}
set scan_chain_limit 1000
set sync_first_stage {_sync[./]stage1([^0-9A-Za-z_]|$)}
set scan_enable_fanout 24

# Placement
# The top's cells take 5% of its free area, and at 0.55 the placer packed the
# control into the west leg, where global routing then took long nets 35%
# round the crowding (runs/top_clock_tree.rst)
set place_density 0.25
set place_repair_timing 1

# Targets held by the floorplan check
set pin_sides {
  left {in0_* in1_* scan_*}
  top {reg_* cfg_clk cfg_rst_n}
  bottom {p*_tx_* p*_rx* core_clk core_rst_n}
}

# Timing scenes after placement
set scene_corners {SS FF}

# Clock tree
# The partitions' views give the tree their insertion from pin to flop, so the
# builder balances their pins against the top's own flops.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 50
set cts_cluster_size 64
set cts_cluster_diameter 60
set cts_max_slew 50
# Slew at SS above which a leaf buffer takes the next size, about 48 ps at TT
set cts_leaf_slew 65
# Each memory's clock gate stands this far (um) outside the macro's edge at
# its clock pin, clear of the macro's halo
set memory_gate_offset 4.0

# The partitions' shift clock pins follow their core clock pins
set shared_clock_pins {rseq_port scan_clk core_clk}

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Ports that the flow times as switching, in the mode given
set flow_free_ports {shift {scan_en scan_mode}}

# Repair after the tree
set setup_margin 10
set hold_margin 5

# Wire estimates
# The kit's layer values foresaw the top's long wires 150 ps faster than its
# extraction rules do, so repair left them on small inverters
set estimate_rules $rc_rules

# Global route
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_floor -80
set route_hold_floor -260

# Routed repair
# The routed top broke the clock-path slew limit on 26 pins at TT, which the
# global routes had not foreseen (sign-off of run top shared shift pins)
# Flat timing reads the ingress inputs about 30 ps worse than the flow, since
# its port budgets count from the mean clock arrival of every register, the
# partitions' included, so the routed repair keeps 40 ps of setup margin
set eco_setup_margin 40
set eco_hold_margin 3

# Fill: decoupling cells of every threshold, largest first, then the kit's
# fill cells in the gaps left. The top's rows are two thirds empty, and in
# fill cells one or two sites wide the layout held 4.18 million fill
# instances; in decoupling cells up to 22 sites wide it holds about 0.5
# million, and the rails gain their capacitance.
set fill_cells [concat {*}[lmap vt {R L SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}]]

# Routed clock repair (flow/clock_eco.tcl)
# Latest core clock sink at SS, in ps from the clock's pin: 5 ps inside the
# specification's 595 ps of insertion across the hierarchy
set clock_latest_target 590
# A partition's pin counts with its latest flop's insertion behind the pin at
# SS, 198.5 ps in flat timing of the layout of commit b5e3540 (the views give
# about 186 ps)
set partition_masters {rseq_port}
set partition_clock_insertion 199
# Tree buffer input wires longer than this (um) are split: the buffer moves
# a share of the way from its driver to its loads, half-way on the root path
# and two thirds ahead of a late sink, where half-way left the partition pin
# a 64.8 ps edge at TT, and the split wires are routed again on the layers
# given
set clock_split_length 100
set clock_root_share 0.5
set clock_split_share 0.67
set clock_eco_layers M5-M7
