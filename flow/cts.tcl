# Clock tree

source [file join [file dirname [info script]] load.tcl]

open_stage_scenes 4_place.odb $scene_corners
set_layout_rules

# Build the trees of core_clk and both lane clocks with both modes in view,
# so that scan_clk, which reaches every domain in shift, gets one balanced
# tree too
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]

# Legalize the tree and repair at both corners
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose -report_file_name [stage_file reports/cts_check.rpt]

# Report both modes at both corners
estimate_parasitics -placement
report_scenes cts

save_stage 5_cts.odb
