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
set model [file join $views_dir ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# Give back the clock latency that the model counts against a max delay
# The model writer makes each path from an input to a register a setup check
# less the capture clock's latency inside the level. Where every such path is
# bounded by a max delay that ignores clock latency, as the resets are, that
# credit makes the level above read the bound 145 to 210 ps optimistic at SS,
# so those tables are raised by the latency measured at each clock pin slew.
proc bounded_check {input clock} {
  set ends [find_timing_paths -from $input -to [get_clocks $clock] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  foreach end $ends {
    if {![$end is_path_delay] || [$end target_clk_delay] != 0.0} {
      return 0
    }
  }
  return 1
}

proc capture_latency {input clock source slew} {
  set_input_transition $slew $source
  set latency 0.0
  foreach end [find_timing_paths -from $input -to [get_clocks $clock] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set latency [expr {max($latency, [$end target_clk_arrival] - [$end target_clk_time])}]
  }
  set_input_transition 0 $source
  return $latency
}

# Read the model's time unit and table templates
set input [open $model]
set lines [split [read $input] \n]
close $input
regexp {time_unit : "1([munpf]?)s"} [join [lrange $lines 0 40] \n] -> prefix
set to_library [dict get {m 1e3 u 1e6 n 1e9 p 1e12 f 1e15 "" 1} $prefix]
set templates [dict create]
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} [join $lines \n]] {
  set variables {}
  set indices {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\\w+);" $body -> variable]} {
      regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> index
      lappend variables $variable
      lappend indices [split $index ,]
    }
  }
  dict set templates $name [list $variables $indices]
}

# Map each clock pin to its clocks
set source_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend source_clocks [get_full_name $source] [get_name $clock]
  }
}

# Find the setup tables whose every path the bound covers
set checks [dict create]
set latencies [dict create]
set raised [dict create]
set output_lines {}
set table {}
set values {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set related ""
    set check ""
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]
            && [string match setup_* $check] && [dict exists $source_clocks $related]} {
    set reached [dict create]
    foreach clock [dict get $source_clocks $related] {
      if {![dict exists $checks $pin $clock]} {
        dict set checks $pin $clock [bounded_check [get_ports $pin] $clock]
      }
      if {[dict get $checks $pin $clock] ne ""} {
        dict set reached $clock [dict get $checks $pin $clock]
      }
    }
    if {[dict size $reached] && [lsort -unique [dict values $reached]] eq "1"} {
      set axes [expr {[dict exists $templates $template] ? [dict get $templates $template] : {{} {}}}]
      set table [list $pin $related [dict keys $reached] {*}$axes]
      lappend output_lines $line
      continue
    }
  }
  if {$table eq ""} {
    lappend output_lines $line
    continue
  }

  # Collect the table's values group
  lappend values $line
  if {![string match {*);*} $line]} {
    continue
  }

  # Measure the latency at each slew of the clock pin
  lassign $table pin related clocks variables indices
  set axis [lsearch $variables related_pin_transition]
  set slews [expr {$axis < 0 ? {0} : [lindex $indices $axis]}]
  set offsets {}
  foreach slew $slews {
    set key [list $pin $related $slew]
    if {![dict exists $latencies $key]} {
      set latency 0.0
      foreach clock $clocks {
        set latency [expr {max($latency, [capture_latency [get_ports $pin] $clock [get_ports $related] $slew])}]
      }
      dict set latencies $key [expr {$latency * $to_library}]
    }
    lappend offsets [dict get $latencies $key]
  }
  if {[tcl::mathfunc::max {*}$offsets] == 0.0} {
    lappend output_lines {*}$values
    set values {}
    set table {}
    continue
  }

  # Raise each entry by the latency at its slew
  set rows {}
  set row_index 0
  foreach {match row} [regexp -all -inline {"([^"]*)"} [join $values]] {
    set entries {}
    set column 0
    foreach entry [split $row ,] {
      set along [expr {$axis == 1 || ($axis == 0 && [llength $variables] == 1) ? $column : $row_index}]
      set offset [lindex $offsets [expr {$axis < 0 ? 0 : $along}]]
      set number [format %.2f [expr {$entry + $offset}]]
      lappend entries [regsub {\.?0+$} $number {}]
      incr column
    }
    lappend rows "\"[join $entries ,]\""
    incr row_index
  }
  lappend output_lines " values([join $rows ",\\\n "]);"
  dict lappend raised "$pin $related" {*}$offsets
  set values {}
  set table {}
}

# Write the model back and report each raised check
set output [open $model w]
puts -nonewline $output [join $output_lines \n]
close $output
dict for {arc offsets} $raised {
  puts [format "Raised the setup of %s to %s by %.1f to %.1f %ss of capture latency" {*}$arc \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $prefix]
}
puts "Raised [dict size $raised] setup checks bounded by a max delay without clock latency"

# Write the abstract and netlist with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
  write_verilog [file join $views_dir $level.v]
}
