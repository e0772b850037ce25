# Stage loading

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.cfg.tcl
source $flow_dir/$level.cfg.tcl

# The router's own commands, by purpose
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc stage_file {name} {
  return [file join $::build_dir $name]
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_timing_views {corner} {
  foreach lib [cell_libs $corner $::flow_vts] {
    read_liberty $lib
  }
  foreach lib [macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

proc set_layout_rules {} {
  source $::rc_script
  if {[info exists ::estimate_rules]} {
    estimate_from_extraction $::estimate_rules
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Time each mode at each corner, one scene a pair, so that repair sees the
# scan shift paths as well as the functional ones
set mode_sdc_vars {func SDC_FILES shift SHIFT_SDC_FILES}
set timed_modes {}

proc add_mode {mode corners} {
  foreach sdc $::env([dict get $::mode_sdc_vars $mode]) {
    read_sdc -mode $mode $sdc
  }
  release_case_ports $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [cell_libs $corner $::flow_vts] [macro_libs $corner]]
  }
  lappend ::timed_modes $mode
}

proc read_mode_constraints {} {
  foreach mode $::timed_modes {
    foreach sdc $::env([dict get $::mode_sdc_vars $mode]) {
      read_sdc -mode $mode $sdc
    }
    release_case_ports $mode
  }
}

# Let the repairs see the nets of ports that a mode holds constant
# The timer gives a net under case analysis no slew, so repair left the scan
# enable tree on small inverters, which sign-off, timing that net as it
# switches, found 0.44 ns slow. The flow times such ports as free in the
# mode that the level's settings name.
proc release_case_ports {mode} {
  if {![info exists ::flow_free_ports] || ![dict exists $::flow_free_ports $mode]} {
    return
  }
  set_mode $mode
  unset_case_analysis [get_ports [dict get $::flow_free_ports $mode]]
  set_mode [lindex [dict keys $::mode_sdc_vars] 0]
  puts "Mode $mode: [dict get $::flow_free_ports $mode] free for repair"
}

proc open_stage_scenes {odb corners {modes {func shift}}} {
  foreach corner $corners {
    read_timing_views $corner
  }
  read_db [stage_file $odb]
  foreach mode $modes {
    add_mode $mode $corners
  }
  puts "Opened [stage_file $odb]: [llength [[ord::get_db_block] getInsts]] instances, modes $modes at $corners"
}

# Open the previous stage, with slow-corner timing unless told otherwise
proc open_stage {odb {corner SS}} {
  read_timing_views $corner
  read_db [stage_file $odb]
  puts "Opened [stage_file $odb]: [llength [[ord::get_db_block] getInsts]] instances"
}

proc save_stage {odb} {
  write_db [stage_file $odb]
  puts "Wrote [stage_file $odb]"
}

# Trace a clock pin back to its port through buffers, inverters, clock
# gates and the functional input (clk0) of a clock mux
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set input CLK }
      AO22* { set input A1 }
      BUF* - INV* - CKINV* - HB* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Cell area of standard cells and of macros, in square microns
proc cell_areas {} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Record setup and hold in every scene, and the tree's skew and latency
proc report_scenes {stage} {
  set lines {}
  foreach mode {func shift} {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      lappend lines [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  set report [open [stage_file reports/${stage}_timing.txt] w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  report_clock_skew -digits 1 > [stage_file reports/${stage}_skew.rpt]
  report_clock_latency -digits 1 > [stage_file reports/${stage}_latency.rpt]
  report_checks -path_delay max -group_path_count 10 -scenes func_SS -fields {slew capacitance fanout} \
    -digits 1 > [stage_file reports/${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 10 -digits 1 > [stage_file reports/${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file reports/${stage}_limits.rpt]
}
