# Partition model accuracy

source [file join [file dirname [info script]] flat_session.tcl]

set view [setting VIEW]
set corner [setting CORNER]
set slacks_dir [setting SLACKS_DIR]
# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "FF" ? "min" : "max"}]
set side_name [expr {$side eq "max" ? "setup" : "hold"}]
set clock_pins {core_clk rx0_clk rx1_clk scan_clk}

# Read the top's netlist with the partition's Liberty model in every copy and
# the top's own parasitics, as the top's flow times it
proc open_model_session {corner} {
  set port_lib [file join [setting PORT_VIEWS] rseq_port_$corner.lib]
  set sdc [dict get $::mode_sdc func]
  require_inputs [list $::top_netlist $::top_spef $port_lib $sdc]
  require_newer $::top_spef $::top_netlist
  note "top: $::top_netlist, $::top_spef"
  note "partition: $port_lib"

  set libs [cell_libs $corner {LVT RVT SLVT}]
  foreach name {fakeram7_256x256 fakeram7_256x32 fakeram_256x64} {
    lappend libs [file join $::platform_dir lib NLDM $name.lib]
  }
  lappend libs $port_lib
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $::top_netlist
  link_design rseq_top
  set copies [get_cells -filter "ref_name == rseq_port" *]
  item [expr {[llength $copies] == $::partition_copies}] \
    "[llength $copies] copies of rseq_port in the top, $::partition_copies expected"

  set ::clock_tree_built 1
  read_sdc -mode func $sdc
  define_scene func_$corner -mode func -liberty $libs
  read_spef $::top_spef
  check_annotation

  # Read the constraints again so that the port delays count from the mean
  # clock arrival with the wires in place
  read_sdc -mode func $sdc
  set_propagated_clock [all_clocks]
  return $copies
}

# Worst slack of the paths through a boundary pin. In the flat top the pin is
# hierarchical, and its paths are those through the loads on the far side of
# the boundary, because the net has its one driver on the near side.
proc boundary_slack {pin copy} {
  set property slack_$::side
  if {![$pin is_hierarchical]} {
    return [get_property $pin $property]
  }
  set inward [expr {[get_property $pin direction] eq "input"}]
  set worst ""
  foreach net [get_nets -quiet -of_objects $pin] {
    set members [$net connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      set inside [string match "$copy/*" [get_full_name $member]]
      if {[$member is_top_level_port]} {
        set load [expr {[get_property $member direction] eq "output"}]
      } else {
        set load [expr {[get_property $member direction] eq "input"}]
      }
      if {!$load || $inside != $inward} {
        continue
      }
      set slack [get_property $member $property]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    $members finish
  }
  return $worst
}

# Whether a boundary pin reaches a top port through buffers and inverters
# alone, so that its path's port delay counts from the mean clock arrival,
# which differs between the views
proc port_wired {pin copy} {
  set frontier [get_nets -quiet -of_objects $pin]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set members [$net connected_pin_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {[$member is_top_level_port]} {
          $members finish
          return 1
        }
        set cell [get_property $member instance]
        set name [get_full_name $cell]
        if {$name eq $copy || [string match "$copy/*" $name] || $name in $seen
            || ![string match {[BIH][UNB]*} [get_property $cell ref_name]]} {
          continue
        }
        lappend seen $name
        foreach other [get_pins -of_objects $cell] {
          if {$other ne $member} {
            lappend next {*}[get_nets -quiet -of_objects $other]
          }
        }
      }
      $members finish
    }
    set frontier $next
  }
  return 0
}

# Compare each pin with the model, flat less model, so that a negative
# difference is the model's optimism, by pin family and by what the top
# side of the path is
proc compare_with_model {slacks} {
  set model_slacks [file join $::slacks_dir ${::corner}_model.slacks]
  require_inputs [list $model_slacks]
  set input [open $model_slacks]
  set model [dict create]
  foreach line [split [string trim [read $input]] \n] {
    dict set model [lindex $line 0] [lindex $line 1]
  }
  close $input

  set differences {}
  set unmatched {}
  dict for {pin slack} $slacks {
    if {[dict exists $model $pin]} {
      lappend differences [list [expr {$slack - [dict get $model $pin]}] $pin [dict get $model $pin] $slack]
    } else {
      lappend unmatched $pin
    }
  }
  dict for {pin slack} $model {
    if {![dict exists $slacks $pin]} {
      lappend unmatched $pin
    }
  }
  item [expr {[llength $differences] > 0}] "[llength $differences] pins timed in both views"
  note "[llength $unmatched] pins timed in one view only [lrange $unmatched 0 4]"

  # Sort into families (pipe_data of every copy) and classes
  set families [dict create]
  set classes [dict create]
  foreach entry [lsort -real -index 0 $differences] {
    set pin [lindex $entry 1]
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} family
    dict lappend families $family $entry
    if {[string match rx*_rst_n $family]} {
      set class "lane resets"
    } elseif {[string match scan_* $family]} {
      set class "scan ports"
    } elseif {[dict get $::wired $pin]} {
      set class "top ports"
    } else {
      set class "top registers"
    }
    dict lappend classes $class $entry
  }

  heading "Flat less model $::side_name slack at $::corner by pin family (ps): pins, worst optimism at, worst pessimism"
  foreach family [lsort [dict keys $families]] {
    set entries [dict get $families $family]
    note [format "%-20s %5d  %7.1f at %-28s %7.1f" $family [llength $entries] \
      [lindex $entries 0 0] [lindex $entries 0 1] [lindex $entries end 0]]
  }

  heading "Flat less model $::side_name slack at $::corner by the top side of the path (ps)"
  foreach class {"top registers" "top ports" "scan ports" "lane resets"} {
    if {![dict exists $classes $class]} {
      note "$class: no pin"
      continue
    }
    set entries [dict get $classes $class]
    set values [lmap entry $entries { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "%s: %d pins, mean %.1f" $class [llength $entries] $mean]
    note [format "  worst optimism %7.1f at %s (model %.1f, flat %.1f)" {*}[lindex $entries 0]]
    note [format "  worst pessimism %6.1f at %s (model %.1f, flat %.1f)" {*}[lindex $entries end]]
  }
}

run_check "Partition model against flat timing, $view at $corner $side_name" {
  if {$view eq "model"} {
    set copies [open_model_session $corner]
  } elseif {$view eq "flat"} {
    set copies [open_flat_session $corner func]
  } else {
    item 0 "view $view is model or flat"
    set copies {}
  }

  # Take the worst slack through every data pin of every copy
  set slacks [dict create]
  set wired [dict create]
  foreach copy $copies {
    set name [get_full_name $copy]
    foreach pin [get_pins $name/*] {
      if {[get_property $pin name] in $clock_pins} {
        continue
      }
      set slack [boundary_slack $pin $name]
      if {$slack ne "" && abs($slack) < 1e6} {
        dict set slacks [get_full_name $pin] $slack
        dict set wired [get_full_name $pin] [port_wired $pin $name]
      }
    }
  }
  item [expr {[dict size $slacks] > 0}] "[dict size $slacks] partition pins with a constrained $side_name path"

  # Keep each view's slacks, the model's for the flat session
  file mkdir $slacks_dir
  set slacks_path [file join $slacks_dir ${corner}_$view.slacks]
  set output [open $slacks_path w]
  dict for {pin slack} $slacks {
    puts $output "$pin $slack"
  }
  close $output
  note "slacks written to $slacks_path"
  if {$view eq "flat"} {
    compare_with_model $slacks
  }
}
