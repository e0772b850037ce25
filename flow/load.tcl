# Stage loading

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.cfg.tcl
source $flow_dir/$level.cfg.tcl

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
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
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
