# Partition views

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
open_stage 4_place.odb $corner
set views_dir [stage_file views]
file mkdir $views_dir

# Read the constraints without their input drivers, which would count the
# slow library's buffer into every arc of the model
set timing_view 1
read_constraints
set_layout_rules
estimate_parasitics -placement

# Write one corner's timing model in this session alone
write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $views_dir ${level}_$corner.lib]

# Write the abstract and netlist with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
  write_verilog [file join $views_dir $level.v]
}
