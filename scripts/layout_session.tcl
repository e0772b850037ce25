# Layout session

set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/check_common.tcl
source [file join [file dirname $scripts_dir] flow load.tcl]

# Read a layout from its database, or from a DEF with the level's views
proc read_layout {path} {
  require_inputs [list $path]
  if {[file extension $path] eq ".def"} {
    read_physical_views
    read_def $path
  } else {
    read_db $path
  }
  note "layout: $path"
  return [ord::get_db_block]
}
