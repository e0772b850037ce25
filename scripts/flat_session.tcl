# Flat session across the hierarchy

set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/check_common.tcl
source [file join [file dirname $scripts_dir] flow platform.cfg.tcl]

set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set port_netlist [setting PORT_NETLIST]
set port_spef [setting PORT_SPEF]
set top_clocks [setting TOP_CLOCKS propagated]
set mode_sdc [dict create \
  func [setting FUNC_SDC constraints/rseq_top.func.sdc] \
  shift [setting SHIFT_SDC constraints/rseq_top.shift.sdc]]
set partition_copies 8
set partition_sdc [dict create \
  func [setting PORT_FUNC_SDC constraints/rseq_port.func.sdc] \
  shift [setting PORT_SHIFT_SDC constraints/rseq_port.shift.sdc]]

# Constraints of the partition that only set up its boundary, which the top's
# own constraints give in the flat session
set boundary_commands {
  create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay at_mean_arrival
}

# Carry the exceptions of a partition constraint file over to every copy, as
# constraints for the flat session. The file runs in an interpreter of its
# own, where each command of the timer only records its call. A path
# exception from or to a partition port holds through that pin of each copy;
# other commands on partition ports are left to the top's constraints, which
# bound those paths from the top's own pins.
proc partition_exceptions {sdc copies output} {
  set input [open $sdc]
  set text [read $input]
  close $input
  set child [interp create]
  $child eval {
    set calls {}
    proc unknown {args} {
      lappend ::calls $args
      return "@[expr {[llength $::calls] - 1}]"
    }
    proc source {path} {}
  }
  $child eval $text
  set calls [$child eval {set calls}]
  interp delete $child

  set lines {}
  set carried 0
  set left 0
  foreach call $calls {
    set command [lindex $call 0]
    if {![string match set_* $command] || $command in $::boundary_commands} {
      continue
    }
    foreach copy $copies {
      regexp {([0-9]+)$} $copy -> plane
      set words [list $command]
      set ports 0
      foreach word [lrange $call 1 end] {
        if {![regexp {^@([0-9]+)$} $word -> index]} {
          lappend words $word
          continue
        }
        # A lane clock of the partition is the top's clock of the copy's plane
        # and lane, so rx0_clk in u_port3 is p3_rx0_clk
        set query [lindex $calls $index]
        set names [lindex $query end]
        switch [lindex $query 0] {
          get_cells - get_pins {
            lappend words "\[[lindex $query 0] {[lmap name $names { string cat $copy/ $name }]}\]"
          }
          get_clocks {
            lappend words "\[get_clocks {[lmap name $names { expr {[string match rx* $name] ? "p${plane}_$name" : $name} }]}\]"
          }
          get_ports {
            # A path exception from or to a partition port holds for the
            # paths through that pin of the copy
            set option [lindex $words end]
            if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path} &&
                $option in {-from -to}} {
              lset words end -through
              lappend words "\[get_pins {[lmap name $names { string cat $copy/ $name }]}\]"
            } else {
              incr ports
            }
          }
          default {
            error "partition constraint $command takes [lindex $query 0], which the flat session cannot carry over"
          }
        }
      }
      if {$ports} {
        incr left
      } else {
        lappend lines [join $words]
        incr carried
      }
    }
  }
  file mkdir [file dirname $output]
  set file [open $output w]
  puts $file "# Exceptions of $sdc on every copy, made by the flat session"
  puts $file [join $lines \n]
  close $file
  set count [llength $copies]
  note "$sdc: [expr {$carried / $count}] exceptions on each of $count copies, [expr {$left / $count}] from partition ports left to the top"
  return $output
}

# Read the top's netlist with the partition's own netlist in every copy, and
# each level's parasitics on its own instances
proc open_flat_session {corner modes} {
  require_inputs [concat $::top_netlist $::top_spef $::port_netlist $::port_spef \
    [dict values $::mode_sdc] [dict values $::partition_sdc]]
  require_newer $::port_spef $::port_netlist
  require_newer $::top_spef $::top_netlist
  item [expr {$::top_clocks in {propagated ideal}}] "top clocks $::top_clocks, propagated or ideal"
  note "top: $::top_netlist, $::top_spef"
  note "partition: $::port_netlist, $::port_spef"

  # Read the cells and memories of the corner
  set libs [cell_libs $corner {LVT RVT SLVT}]
  foreach name {fakeram7_256x256 fakeram7_256x32 fakeram_256x64} {
    lappend libs [file join $::platform_dir lib NLDM $name.lib]
  }
  foreach lib $libs {
    read_liberty $lib
  }

  # Link the hierarchy
  read_verilog $::port_netlist
  read_verilog $::top_netlist
  link_design -hier rseq_top
  set copies [get_cells -filter "ref_name == rseq_port" *]
  item [expr {[llength $copies] == $::partition_copies}] \
    "[llength $copies] copies of rseq_port in the top, $::partition_copies expected"

  # Define one scene a mode
  # A top without its clock tree is timed with ideal clocks, because its
  # unbuffered clock nets would add nanoseconds of latency.
  set ::clock_tree_built [expr {$::top_clocks eq "propagated"}]
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }

  # Bound the crossings inside every copy as the partition's own
  # constraints bound them
  set names [lmap copy $copies { get_full_name $copy }]
  foreach mode $modes {
    set exceptions [file rootname $::report_path].$mode.sdc
    dict set ::copy_sdc $mode [partition_exceptions [dict get $::partition_sdc $mode] $names $exceptions]
    read_sdc -mode $mode [dict get $::copy_sdc $mode]
  }
  note "clocks $::top_clocks, modes $modes at $corner"

  # Read the parasitics of each level
  read_spef $::top_spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::port_spef
  }
  check_annotation

  # Read the constraints again so that the port delays count from the mean
  # clock arrival with the wires in place
  if {$::clock_tree_built} {
    foreach mode $modes {
      read_sdc -mode $mode [dict get $::mode_sdc $mode]
      read_sdc -mode $mode [dict get $::copy_sdc $mode]
    }
    set_propagated_clock [all_clocks]
  }
  return $copies
}
