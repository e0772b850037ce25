# Final layout

source [file join [file dirname [info script]] load.tcl]

open_stage $::env(ROUTED_STAGE)
set_layout_rules

# Fill the rows and join the fill to the rails
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name [stage_file reports/final_check.rpt]

# Write the layout before extraction, which drops the router's patches
save_stage final.odb
write_def [stage_file final.def]
write_verilog [stage_file final.v]
write_verilog -include_pwr_gnd [stage_file final_pg.v]

# Check the routing once more on the filled rows
detailed_route -check_only -output_drc [stage_file reports/final_drc.rpt]

# Extract the routed wires for the own flat timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file final.spef]
