# Partition views

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
open_stage 4_place.odb $corner
set views_dir [stage_file views]
file mkdir $views_dir

# Read the constraints without their driving cells, which would count the
# slow library's input buffer into every arc of the model
set views_sdc [file join $views_dir $level.views.sdc]
set copy [open $views_sdc w]
foreach sdc $::env(SDC_FILES) {
  set source [open $sdc]
  foreach line [split [read $source] \n] {
    if {![string match {*set_driving_cell*} $line]} {
      puts $copy $line
    }
  }
  close $source
}
close $copy
read_sdc $views_sdc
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
