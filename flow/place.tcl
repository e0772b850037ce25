# Placement

source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan.odb
read_constraints
set_layout_rules

# Place globally for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl

# Repair limits and legalize
estimate_parasitics -placement
repair_design
detailed_placement
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
connect_supplies
check_placement -verbose -report_file_name [stage_file reports/place_check.rpt]

# Report timing at the slow corner, clocks ideal
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [stage_file reports/place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [stage_file reports/place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file reports/place_limits.rpt]

# Record the worst paths with their logic depth, overall and within each
# clock, since crossings follow their own bounds
proc path_line {path_end} {
  set start [$path_end startpoint]
  set end [$path_end pin]
  set cells [dict create]
  foreach pin [[$path_end path] pins] {
    if {$pin eq $start} {
      break
    }
    dict set cells [get_full_name [$pin instance]] 1
  }
  dict unset cells [get_full_name [$end instance]]
  return [format "%8.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] [dict size $cells] \
    [get_full_name $start] [get_full_name $end]]
}
set summary [open [stage_file reports/place_paths.txt] w]
puts $summary "slack_ps levels start -> end, all groups"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  puts $summary [path_line $path_end]
}
set clock_slacks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -from $clock -to $clock -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $paths {
    set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
  }
  set worst [lindex [find_timing_paths -from $clock -to $clock -path_delay max -group_path_count 20 -sort_by_slack] 0]
  if {$worst eq ""} {
    continue
  }
  lappend clock_slacks [format "%s wns_ps %.1f tns_ps %.1f" $name [sta::time_sta_ui [$worst slack]] $tns]
  puts $summary "\nslack_ps levels start -> end, within $name"
  foreach path_end [find_timing_paths -from $clock -to $clock -path_delay max -group_path_count 20 -sort_by_slack] {
    puts $summary [path_line $path_end]
  }
}
close $summary

# Record the areas
lassign [cell_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
set low_vt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr low_vt
    }
  }
}
set text [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncore_area_um2 %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f\ncells %d\nslvt_pct %.2f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $cells [expr {100.0 * $low_vt / max(1, $cells)}]]
append text \n[join $clock_slacks \n]
set areas [open [stage_file reports/place_area.txt] w]
puts $areas $text
close $areas
puts $text

save_stage 4_place.odb
write_def [stage_file 4_place.def]
write_verilog [stage_file 4_place.v]
