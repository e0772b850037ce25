# Routed repair

source [file join [file dirname [info script]] load.tcl]

open_stage_scenes 6_clock.odb $scene_corners
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_layout_rules

# Repair what the extracted wires show, then route the changes and extract
# again, round by round
repair_routed $rc_rules $eco_setup_margin $eco_hold_margin
connect_supplies
check_placement -verbose -report_file_name [stage_file reports/eco_check.rpt]
detailed_route -check_only -output_drc [stage_file reports/eco_drc.rpt]

# Report both modes at both corners on the extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_scenes eco

save_stage 6_eco.odb
