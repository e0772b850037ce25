# Routed clock repair
#
# The core clock's pin buffer stands at the die's south edge, and one wire of
# 186 um runs from it to the clock mux at the centre, with the buffer that
# the leaf slew step hung at its far end; every core clock sink pays for that
# wire. Where a branch ends at one heavy sink far from its driver, a
# partition's clock pin or the clock gates of a memory, its leaf buffer also
# stands at the far end of a long wire, and the sinks behind it come last,
# against the core clock insertion limit across the hierarchy.
#
# First, each tree buffer on the root path whose input wire is longer than
# the level's split length moves half-way along it. Then, for each core
# clock sink still later than the level's target at SS (a partition pin
# counted with the insertion behind it), the nearest tree buffer ahead of the
# sink with such a wire moves the level's share of the way to its loads. A
# moved buffer, and a tree buffer that drives its wire, take the strongest
# tree buffer, and their nets are routed again.

source [file join [file dirname [info script]] load.tcl]

open_stage_scenes 6_route.odb SS func
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_layout_rules

# Latency of each core clock sink from the clock's pin, in ps at SS, the
# partitions' pins with the insertion behind them
proc sink_latencies {} {
  set origin [get_property [get_ports core_clk] arrival_max_rise]
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set latency [expr {[get_property $pin arrival_max_rise] - $origin}]
    if {[get_property [get_property $pin instance] ref_name] in $::partition_masters} {
      set latency [expr {$latency + $::partition_clock_insertion}]
    }
    dict set latencies [get_full_name $pin] $latency
  }
  return $latencies
}

proc report_latest {latencies title} {
  set sorted [lsort -real -decreasing -stride 2 -index 1 $latencies]
  set lines [list $title]
  foreach {name latency} [lrange $sorted 0 19] {
    lappend lines [format "  %.1f %s" $latency $name]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# Length in um from the driver of a buffer's input net to its input pin
proc input_wire {buffer} {
  set input [$buffer findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0 NULL]
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$input getAvgXY] ok x y
  return [list [expr {(abs($x - $dx) + abs($y - $dy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}] $driver]
}

# The nearest tree buffer ahead of a sink with an input wire longer than the
# split length, through other buffers and clock gates
proc split_point {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::cts_buffers} {
      if {[lindex [input_wire $inst] 0] > $::clock_split_length} {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# The tree buffers on the core clock's root path, from its pin to the first
# net that branches, whose input wire is longer than the split length
proc root_splits {} {
  set found {}
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ni $::cts_buffers} {
      break
    }
    if {[lindex [input_wire $inst] 0] > $::clock_split_length} {
      lappend found $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $found
}

# The buffers ahead of the sinks that the latencies put past the target
proc latest_splits {latencies} {
  set found {}
  dict for {name latency} $latencies {
    if {$latency <= $::clock_latest_target} {
      continue
    }
    set pin [get_pins $name]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set buffer [split_point [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$buffer eq "NULL"} {
      lappend ::report "  no buffer with an input wire over $::clock_split_length um ahead of $name"
    } elseif {$buffer ni $found} {
      lappend found $buffer
    }
  }
  return $found
}

# Move each buffer the given share of the way from its driver to its loads,
# give it and a tree buffer that drives the wire the strongest tree buffer,
# legalize them alone, and route their nets again on the level's upper
# layers
proc split_wires {buffers share} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strongest [[ord::get_db] findMaster [lindex $::cts_buffers end]]
  global_route -start_incremental
  set touched {}
  set moved {}
  foreach buffer $buffers {
    lassign [input_wire $buffer] length driver
    lassign [$driver getAvgXY] ok dx dy
    set output [[$buffer findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    set x [expr {round($dx + $share * ($sum_x / $loads - $dx))}]
    set y [expr {round($dy + $share * ($sum_y / $loads - $dy))}]
    lappend ::report [format "  %s (%s), input wire %.1f um from %s: to (%.1f, %.1f) as %s" \
      [$buffer getName] [[$buffer getMaster] getName] $length [[$driver getInst] getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [$strongest getName]]
    $buffer swapMaster $strongest
    $buffer setLocation $x $y
    lappend moved $buffer
    lappend touched [[$buffer findITerm A] getNet] $output
    set upstream [$driver getInst]
    if {[[$upstream getMaster] getName] in $::cts_buffers && [$upstream getMaster] ne $strongest} {
      lappend ::report [format "  %s (%s) ahead of it as %s" [$upstream getName] \
        [[$upstream getMaster] getName] [$strongest getName]]
      $upstream swapMaster $strongest
      lappend moved $upstream
      lappend touched [[$upstream findITerm A] getNet]
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_eco_layers
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [stage_file reports/clock_eco_drc.rpt] -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 0
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  extract_parasitics -for_timing -ext_model_file $::rc_rules
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set report [list [report_latest [sink_latencies] "Latest core clock sinks before, ps at SS"]]

# First the root path, which every sink shares, then the latest sinks
lappend report "Root path"
set buffers [root_splits]
if {[llength $buffers]} {
  split_wires $buffers $clock_root_share
}
set latencies [sink_latencies]
lappend report [report_latest $latencies "Latest core clock sinks after the root path, ps at SS"]
lappend report "Latest sinks past $clock_latest_target ps"
set buffers [latest_splits $latencies]
if {[llength $buffers]} {
  split_wires $buffers $clock_split_share
  lappend report [report_latest [sink_latencies] "Latest core clock sinks after, ps at SS"]
}
check_placement -verbose -report_file_name [stage_file reports/clock_eco_check.rpt]

set file [open [stage_file reports/clock_eco.txt] w]
puts $file [join $report \n]
close $file

save_stage 6_clock.odb
