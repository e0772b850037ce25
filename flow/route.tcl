# Routing

source [file join [file dirname [info script]] load.tcl]

open_stage_scenes 5_cts.odb $scene_corners
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_layout_rules

# Route globally within the level's layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file [stage_file route.guide] -congestion_iterations 100 \
  -congestion_report_file [stage_file reports/route_congestion.rpt]

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_route

# Stop here unless timing is close enough for the detailed router to keep
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
  error [format "Global route misses setup by %.1f ps or hold by %.1f ps, past the floors of %s and %s ps" \
    $setup $hold $route_setup_floor $route_hold_floor]
}

# Route in detail
detailed_route -output_drc [stage_file reports/route_drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose -report_file_name [stage_file reports/route_check.rpt]

save_stage 6_route.odb
