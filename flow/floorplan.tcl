# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the netlist
read_physical_views
read_timing_views SS
read_verilog [file join $build_dir synth $level.v]
link_design $level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

# Make the die, rows and tracks
lassign $die_size die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space \
    [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $tracks_script
set core [$block getCoreArea]
puts "Die $die_width x $die_height um, core [microns [$core dx]] x [microns [$core dy]] um"

# Clear the blocked area of rows, placement, wires and grid
if {[info exists blocked_area]} {
  lassign $blocked_area block_x1 block_y1 block_x2 block_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $block_y1] || [$box xMax] <= [dbu $block_x1]} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set pitch [$row getSpacing]
    set kept [expr {([dbu $block_x1] - $row_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$kept > 0} {
      odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $kept $pitch
    }
  }
  create_blockage -region $blocked_area
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1} {
      create_obstruction -region $blocked_area -layer [$layer getName]
    }
  }
  puts "Blocked $blocked_area for cells, wires and grid"
}

# Collect macros of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place a mirrored pair with pin edges facing a channel between them
proc place_pair {west east x y channel} {
  set width [microns [[$west getMaster] getWidth]]
  place_block $west $x $y MY
  place_block $east [expr {$x + $width + $channel}] $y R0
}

# Place the partitions in a row, west to east
if {[info exists partition_row]} {
  dict with partition_row {
    set partitions [macros_of $master]
    set width [microns [[[lindex $partitions 0] getMaster] getWidth]]
    set height [microns [[[lindex $partitions 0] getMaster] getHeight]]
    set count [llength $partitions]
    set row_x [expr {($die_width - $count * $width - ($count - 1) * $channel) / 2.0}]
    foreach inst $partitions {
      place_block $inst $row_x $y R0
      set row_x [expr {$row_x + $width + $channel}]
    }
    set trunk_bottom [expr {$y + $height}]
  }

  set channels {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }
  set trunk_top [expr {$trunk_bottom + $trunk_height}]
  puts "Partitions $count x [format %.2f $width] x [format %.2f $height] um, trunk $trunk_bottom to $trunk_top um"
}

# Place the replay banks: per pipe, two rows of two mirrored pairs
if {[info exists bank_field]} {
  dict with bank_field {
    set banks [macros_of $master]
    set width [microns [[[lindex $banks 0] getMaster] getWidth]]
    set height [microns [[[lindex $banks 0] getMaster] getHeight]]
    set half_width [expr {$x2 / 2.0}]
    set pair_width [expr {2 * $width + $channel}]
    set margin [expr {($half_width - 2 * $pair_width - $pair_gap) / 2.0}]
    foreach {west east} $banks {
      set index [lsearch -exact $banks $west]
      set pipe [expr {$index / 8}]
      set word [expr {($index % 8) / 2}]
      set pair_x [expr {$pipe * $half_width + $margin + ($word % 2) * ($pair_width + $pair_gap)}]
      set pair_y [expr {$y1 + ($word / 2) * ($height + $row_gap)}]
      place_pair $west $east $pair_x $pair_y $channel
    }
    set bank_top [expr {$y1 + 2 * $height + $row_gap}]
  }
  puts "Replay banks [llength $banks], pair pitch [expr {$pair_width + $pair_gap}] um, side margin $margin um"
}

# Place the sequence and descriptor macros in the lower leg
if {[info exists leg_pairs]} {
  foreach {master pair_x channel} $leg_pairs {
    lassign [macros_of $master] west east
    set height [microns [[$west getMaster] getHeight]]
    set pair_y [expr {($trunk_top + $lower_leg_top - $height) / 2.0}]
    place_pair $west $east $pair_x $pair_y $channel
  }
}

# Cut rows at macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Take the rows out of the channels above their foot, which no wire leaves but
# up through the trunk, so that no cell stands there
if {[info exists channel_keepout]} {
  set keepout_y [dbu $channel_keepout]
  set removed 0
  foreach channel $channels {
    lassign $channel channel_x1 channel_x2
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2 && [$box yMin] >= $keepout_y} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isCore] && [$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2 \
        && [$box yMin] >= $keepout_y} {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "Removed $removed rows from the channels above $channel_keepout um"
}

# Fence logic by its data flow: in a band at an edge, sized by the area of
# its members, or in a box of the floorplan. Members are matched by instance
# name, which keeps the module path for registers, and optionally by the
# clock port of a register.
if {[info exists fences]} {
  set core_x1 [microns [$core xMin]]
  set core_y1 [microns [$core yMin]]
  set core_y2 [microns [$core yMax]]
  set core_width [microns [$core dx]]
  set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
  foreach fence $fences {
    lassign $fence name place span patterns domain
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore]} {
        continue
      }
      if {$domain ne ""} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [clock_port $clock] ne $domain} {
          continue
        }
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
          break
        }
      }
    }
    if {$place eq "box"} {
      lassign [subst -nocommands $span] x1 y1 x2 y2
    } else {
      lassign $span start end
      set x1 [expr {$core_x1 + $start * $core_width}]
      set x2 [expr {$core_x1 + $end * $core_width}]
      set density $fence_density
      if {[info exists fence_densities] && [dict exists $fence_densities $name]} {
        set density [dict get $fence_densities $name]
      }
      set height [expr {ceil($area / ($x2 - $x1) / $density / $row_height) * $row_height}]
      if {$place eq "bottom"} {
        set y1 $core_y1
        set y2 [expr {$core_y1 + $height}]
      } else {
        set y1 [expr {$core_y2 - $height}]
        set y2 $core_y2
      }
    }
    set region [odb::dbRegion_create $block fence_$name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region fence_$name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "Fence %s: %d cells, %.0f um2 in x %.1f-%.1f, y %.1f-%.1f um" \
      $name [llength $members] $area $x1 $x2 $y1 $y2]
  }
}

# Place pins that follow a partition's own pins straight below it
if {[info exists partition_pins]} {
  suppress_message PPL 70
  foreach inst [macros_of [dict get $partition_row master]] {
    regexp {([0-9]+)$} [$inst getName] -> index
    set origin_x [microns [[$inst getBBox] xMin]]
    foreach mterm [[$inst getMaster] getMTerms] {
      set name [$mterm getName]
      if {1 ni [lmap pattern $partition_pins { string match $pattern $name }]} {
        continue
      }
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set x [expr {$origin_x + [microns [$shape xMin]] + [microns [$shape dx]] / 2.0}]
      place_pin -pin_name p${index}_$name -layer [[$shape getTechLayer] getName] \
        -location [list $x 0] -force_to_die_boundary
    }
  }
}

# Place the core clock pins in the channel between two partitions
if {[info exists clock_channel]} {
  lassign $clock_channel west_name east_name
  set west_box [[$block findInst $west_name] getBBox]
  set east_box [[$block findInst $east_name] getBBox]
  set x [expr {([microns [$west_box xMax]] + [microns [$east_box xMin]]) / 2.0}]
  foreach name $clock_pins {
    place_pin -pin_name $name -layer $clock_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 1.0}]
  }
}

# Place the other pins by edge and interface
set edge_length [dict create bottom $die_width top $die_width left $die_height right $die_height]
foreach group $pin_groups {
  lassign $group edge start end patterns order
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  if {![llength $names]} {
    error "No port matches $patterns"
  }
  set length [dict get $edge_length $edge]
  set from [format %.2f [expr {$start * $length}]]
  set to [format %.2f [expr {$end * $length}]]
  if {$order eq "ordered"} {
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
  } else {
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  }
  puts "Pins [llength $names] on $edge $from-$to um: $patterns"
}
set exclude {}
foreach region $pin_exclude {
  lappend exclude -exclude $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_layers -corner_avoidance 1 {*}$exclude

save_stage 1_floorplan.odb
