# Clock pin slew at the typical corner

source [file join [file dirname [info script]] load.tcl]

set stage $::env(SLEW_STAGE)
open_stage $stage.odb TT
read_constraints
set_propagated_clock [all_clocks]

# Take the routed wires where the stage has them
if {$stage eq "5_cts"} {
  set_layout_rules
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $rc_rules
}

# Rank the clock pins of registers, gates and macros
set rows {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $clock_slew_target} {
    incr over
  }
}

set report [open [stage_file reports/${stage}_clock_slew.txt] w]
puts $report "clock pins $stage TT [llength $rows] over_${clock_slew_target}_ps $over worst_ps [format %.1f [lindex $rows 0 0]]"
foreach row [lrange $rows 0 19] {
  puts $report [format "%8.1f  %s" {*}$row]
}
close $report
puts "Clock pin slew at TT after $stage: worst [format %.1f [lindex $rows 0 0]] ps, $over of [llength $rows] pins over $clock_slew_target ps"
