# Layout edits for bad inputs

source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow load.tcl]

# Open a copy of a layout for editing, with the fill taken out so that
# edited cells find room
proc open_layout {path} {
  read_timing_views SS
  read_db $path
  set_layout_rules
  remove_fillers
  return [ord::get_db_block]
}

# Find one cell by a pattern of its name as the timer prints it, without the
# escapes that the database keeps before brackets
proc find_cell {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no cell matches $pattern"
}

# Legalize, then route the given nets again, keeping the sound wires of all
# others
proc reroute {block nets} {
  detailed_placement
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  connect_supplies
}

# Save the edited copy
proc save_layout {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "Wrote $path"
}
