# Own check reports

set report_title ""
set report_lines {}
set report_failures 0
set report_items 0

# Take a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# Run a check and write its report, which fails where the check stops on an
# error, so that an input the tools refuse is a failure of its own
proc run_check {title body} {
  set ::report_title $title
  set ::report_path [setting REPORT]
  file delete -force $::report_path
  file mkdir [file dirname $::report_path]
  puts "$title: writing $::report_path"
  if {[catch {uplevel #0 $body} message]} {
    item 0 "the check ran to its end (stopped at: [lindex [split $message \n] 0])"
  }
  finish_report
}

# Record an item with its verdict
proc item {ok text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  incr ::report_items
  if {!$ok} {
    incr ::report_failures
  }
  lappend ::report_lines "$verdict  $text"
  puts "$verdict  $text"
}

# Record a figure that has no limit of its own
proc note {text} {
  lappend ::report_lines "      $text"
  puts "      $text"
}

proc heading {text} {
  lappend ::report_lines "" $text
  puts $text
}

# Stop at a missing input
proc require_inputs {paths} {
  set missing 0
  foreach path $paths {
    if {![file exists $path]} {
      item 0 "input $path exists"
      incr missing
    }
  }
  if {$missing} {
    finish_report
  }
}

# Fail a derived input that is older than its source, as after a rebuild
proc require_newer {path source} {
  if {[file mtime $path] < [file mtime $source]} {
    item 0 "input $path is at least as new as $source"
  }
}

# Count the drivers that the parasitics missed, apart from tie cells and
# drivers without a load, such as an unused adder carry
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts [dict create]
  set loaded {}
  set idle 0
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      item 0 "annotation report line understood: $line"
      continue
    }
    if {$section eq "partially unannotated"} {
      lappend loaded $name
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] && [string match TIE* [get_property [get_property $object instance] ref_name]]} {
      incr idle
      continue
    }
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    set loads {}
    if {[llength $net]} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    if {![llength $object] || [llength $loads]} {
      lappend loaded $name
    } else {
      incr idle
    }
  }
  foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind]} {
      item 0 "annotation report gives the $kind drivers"
    }
  }
  item [expr {![llength $loaded]}] [format "parasitics on every loaded net (%d drivers without or with part, %d tie cells and unloaded drivers left out)" \
    [llength $loaded] $idle]
  foreach name [lrange $loaded 0 4] {
    note "missing: $name"
  }
}

# Write the report and end the session with its verdict
proc finish_report {} {
  if {!$::report_items} {
    item 0 "at least one item measured"
  }
  set items [expr {$::report_items == 1 ? "item" : "items"}]
  if {$::report_failures} {
    set verdict "$::report_failures of $::report_items $items failed"
  } else {
    set verdict "$::report_items $items passed"
  }
  set output [open $::report_path w]
  puts $output $::report_title
  puts $output [join $::report_lines \n]
  puts $output "\n$::report_title: $verdict"
  close $output
  puts "$::report_title: $verdict"
  exit [expr {$::report_failures ? 1 : 0}]
}
