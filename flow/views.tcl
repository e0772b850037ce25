# Partition views

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
set source_odb [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "4_place.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? [file normalize $::env(VIEWS_DIR)] : [stage_file views]}]
set routed [expr {$source_odb ne "4_place.odb"}]
open_stage $source_odb $corner
file mkdir $views_dir
set_layout_rules

# Read the constraints without their input drivers, which would count the
# slow library's buffer into every arc of the model
if {$routed} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) {
  set input [open $sdc]
  set text [read $input]
  close $input
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set copy [file join $views_dir [file rootname [file tail $sdc]].no_driver.sdc]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_sdc $copy
}

# Time the placed layout by estimate and the routed one by extraction
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write one corner's timing model in this session alone
write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $views_dir ${level}_$corner.lib]

# Write the abstract, netlist and parasitics with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
  write_verilog [file join $views_dir $level.v]
  if {$routed} {
    write_spef [file join $views_dir $level.spef]
  }
}
