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

# Time the placed layout by estimate and the routed one by extraction. The
# extracted wires reach the timer only through a SPEF file: without it the
# model had no wire inside and came out 40 ps early in its clock tree and up
# to 170 ps early at its outputs. The slow corner's file is the hand-off one.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [expr {$corner eq "SS" ? [file join $views_dir $level.spef] : [stage_file views_$corner.spef]}]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write one corner's timing model in this session alone
write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $views_dir ${level}_$corner.lib]

# Write the abstract and netlist with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
  write_verilog [file join $views_dir $level.v]
}
