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
set core_space 0.0
set min_routing_layer M2
set max_routing_layer M7

# The north-east quarter is the telemetry block
set blocked_area {420.0 210.0 840.0 420.0}

# Partitions in a row along the south edge, the trunk strip above them
set partition_row {master rseq_port y 2.0 channel 12.0}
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
# so that the raw reset reaches it well within its 500 ps bound
set fences {
  {register_port box {0 $bank_top 420 420} {u_reg_block.*} cfg_clk}
  {core_reset box {414 0 426 20} {u_core_reset.*} core_clk}
}
set fence_density 0.60

# Pins
set partition_pins {rx0_* rx1_* tx_*}
set clock_channel {u_port3 u_port4}
set clock_pins {core_clk core_rst_n}
set clock_pin_layer M5
set pin_layers {M5 M7}
set pin_hor_layers {M4 M6}
set pin_groups {
  {left 0.38 0.62 {in0_* in1_*} free}
  {left 0.05 0.33 {scan_*} free}
  {top 0.02 0.48 {reg_* cfg_clk cfg_rst_n} free}
}
set pin_exclude {top:420-840 right:* bottom:*}

# Power grid: M9 straps carry the sources, M8 and M9 are wide over the banks
set pdn_pin_layers {M9}
set pdn_straps {
  {M5 0.120 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 4.856 10.8 1.000}
  {M8 1.600 8.400 20.0 2.000}
  {M9 1.600 18.400 40.0 4.000}
}
set pdn_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 0.078}
  {M8 M9 0.114}
}
set pdn_macro_grids {
  {partitions rseq_port {0 0 0 0} {{M6 M7 0.078}}}
  {memories fakeram.* {2 2 2 2} {{M4 M5 {}}}}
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
set place_density 0.55
set place_repair_timing 1

# Targets held by the floorplan check
set pin_sides {
  left {in0_* in1_* scan_*}
  top {reg_* cfg_clk cfg_rst_n}
  bottom {p*_tx_* p*_rx* core_clk core_rst_n}
}
