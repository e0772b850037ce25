# Power on the workload's activity

source [file join [file dirname [info script]] load.tcl]

set source_odb $::env(POWER_SOURCE)
set activity $::env(POWER_ACTIVITY)
set out_dir [file normalize $::env(POWER_DIR)]
file mkdir $out_dir
open_stage $source_odb SS
set_layout_rules

# Time the routed layout on its extracted wires and a placed one by estimate
set routed [expr {$source_odb ne "4_place.odb"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $out_dir $level.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Give every pin of each dumped net that net's toggle density and duty
# The timer's own dump reader matches pins alone, and most nets of a flat
# netlist have none of that name, so the activity comes as per-net commands.
set_cmd_units -time ns
set annotated 0
proc annotate_net {name density duty} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  set ports [get_ports -quiet $name]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  if {[llength $ports] > 0 && [get_property $ports direction] eq "input"} {
    set_power_activity -input_ports $ports -density $density -duty $duty
  }
  incr ::annotated [expr {[llength $pins] > 0 || [llength $ports] > 0}]
}
source $activity
puts "Activity of $annotated nets from $activity"

# Report the total and every instance
report_power -digits 6 > [file join $out_dir total.txt]
set instances [get_cells *]
report_power -instances $instances -digits 8 > [file join $out_dir instances.txt]
puts "Power of [llength $instances] instances written to $out_dir"

# Report the registers again with their data pins at rest, which leaves the
# internal power of their clock pins alone
set registers [all_registers -cells]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set rest_pins {}
foreach pin [get_pins -of_objects $registers] {
  if {![dict exists $clock_pins [get_full_name $pin]]} {
    lappend rest_pins $pin
  }
}
set_power_activity -pins $rest_pins -density 0 -duty 0
report_power -instances $registers -digits 8 > [file join $out_dir clock_pins.txt]
puts "Clock-pin power of [llength $registers] registers written to $out_dir"

