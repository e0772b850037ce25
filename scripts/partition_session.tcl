# Routed partition session

set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/check_common.tcl
source [file join [file dirname $scripts_dir] flow load.tcl]

# Open the routed partition with extracted wires and propagated clocks in
# the functional mode
proc open_routed_partition {corner layout} {
  require_inputs [concat $layout $::env(SDC_FILES)]
  note "partition: $layout, extracted with rcx_patterns.rules, func mode at $corner"
  read_timing_views $corner
  read_db $layout
  set_layout_rules

  # Hand the extracted wires to the timer through a SPEF file beside the report
  set spef [file rootname $::report_path].spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  check_annotation

  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
