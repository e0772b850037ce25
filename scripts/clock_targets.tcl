# Clock skew and insertion

set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "partition"}]
if {$scope eq "hierarchy"} {
  source [file join [file dirname [info script]] flat_session.tcl]
} else {
  source [file join [file dirname [info script]] partition_session.tcl]
}
set corner [setting CORNER]

# Gather the sinks of a clock: register and memory clock pins, without
# registers that drive a clock themselves, and count the clock gates, which
# are nodes of the tree whose own registers are the sinks
proc clock_sinks {clock} {
  set sinks {}
  set dividers 0
  set memories 0
  set shared 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    # Leave out registers that another clock also reaches, such as the lane
    # registers behind a lane mux whose unselected input carries this clock,
    # since their arrival is the other clock's
    set names [lmap found [get_property $pin clocks] { get_name $found }]
    if {[llength [lsearch -all -inline -not -exact $names $clock]]} {
      incr shared
      continue
    }
    set cell [get_property $pin instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} {
      incr dividers
      continue
    }
    incr memories [string match fakeram* [get_property $cell ref_name]]
    lappend sinks $pin
  }
  set gates 0
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set clocks [get_property [get_pins [get_full_name $cell]/CLK] clocks]
    incr gates [expr {$clock in [lmap found $clocks { get_name $found }]}]
  }
  set falling [llength [all_registers -clock_pins -fall_clock $clock]]
  return [list $sinks $memories $gates $dividers $falling $shared]
}

run_check "Clock targets of the $scope at $corner" {
  # Open the level and name its clocks with their limits in ps: skew, insertion
  if {$scope eq "hierarchy"} {
    open_flat_session $corner func
    item $clock_tree_built "clocks propagated from the top's pins"
    set targets {core_clk 100 595}
  } elseif {$scope eq "partition"} {
    open_routed_partition $corner [setting LAYOUT [stage_file final.odb]]
    set targets {core_clk 80 {} rx0_clk 80 350 rx1_clk 80 350}
  } else {
    item 0 "scope $scope is partition or hierarchy"
    set targets {}
  }

  # Measure each clock's latency from its own pin, the modelled driver at the
  # pin taken off
  heading "Clocks (ps): skew is the latest late sink latency less the earliest, insertion the latest"
  foreach {clock skew_limit insertion_limit} $targets {
    lassign [clock_sinks $clock] sinks memories gates dividers falling shared
    item [expr {[llength $sinks] > 0}] \
      "$clock: [llength $sinks] sinks ($memories memory clock pins), $gates clock gates, $dividers dividers and $shared registers of other clocks left out"
    item [expr {$falling == 0}] "$clock: $falling sinks on the falling edge, none expected"
    if {![llength $sinks]} {
      continue
    }
    set origin [get_property [get_ports $clock] arrival_max_rise]
    set latest -1e30
    set earliest 1e30
    foreach pin $sinks {
      set latency [expr {[get_property $pin arrival_max_rise] - $origin}]
      if {$latency > $latest} {
        set latest $latency
        set latest_pin [get_full_name $pin]
      }
      if {$latency < $earliest} {
        set earliest $latency
        set earliest_pin [get_full_name $pin]
      }
    }
    note [format "latest %.1f at %s" $latest $latest_pin]
    note [format "earliest %.1f at %s" $earliest $earliest_pin]
    set skew [expr {$latest - $earliest}]
    item [expr {$skew <= $skew_limit}] [format "%s skew %.1f, at most %s" $clock $skew $skew_limit]
    if {$insertion_limit ne ""} {
      item [expr {$latest <= $insertion_limit}] \
        [format "%s insertion %.1f from its pin, at most %s" $clock $latest $insertion_limit]
    } else {
      note [format "%s insertion %.1f from its pin, no limit at this level" $clock $latest]
    }
  }
}
