# Clock tree

source [file join [file dirname [info script]] load.tcl]

open_stage_scenes 4_place.odb $scene_corners
set_layout_rules
set block [ord::get_db_block]

# Buffer the ports
# buffer_ports leaves out the clocks and the ports under case analysis, so the
# scan controls get their buffers one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_mode scan_en} {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name port_$name -net_name port_${name}_net
}

# Move each memory's clock gate to the memory's clock pin
# Placed by its enable logic, a gate stood away from its macro among the
# other leaves' sinks, and the leaf that reached it broke the clock slew
# limit at the gate's clock pin (69.6 ps at TT against 60 ps).
if {[info exists memory_gate_offset]} {
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      set macro [[$iterm getInst] getBBox]
      set offset [expr {int($memory_gate_offset * $units)}]
      if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $offset - [[$gate getMaster] getWidth]}]
      } else {
        set x [expr {[$macro xMax] + $offset}]
      }
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Memory clock gates moved to their clock pins: $moved"
}
detailed_placement

# Build the trees of core_clk and both lane clocks with both modes in view,
# so that scan_clk, which reaches every domain in shift, gets one balanced
# tree too
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[expr {[info exists cts_max_slew] ? [list -max_slew $cts_max_slew] : {}}]
set_propagated_clock [all_clocks]

# Move the lane capture flops onto a branch of their own, straight from the
# lane clock mux. Their inputs have no hold budget against the lane clock pin,
# so every picosecond of tree ahead of them costs a hold cell in the lane band.
# The branch keeps them within the port skew limit of the lane's mean arrival.
if {[info exists lane_branch_buffers]} {
  foreach lane {0 1} {
    set branch [[[$block findInst u_rx${lane}_clock_mux.u_cell] findITerm Y] getNet]
    set buffers {}
    foreach cell $lane_branch_buffers {
      set input $branch
      set stage [llength $buffers]
      set branch [odb::dbNet_create $block lane${lane}_capture_clock$stage]
      $branch setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] lane${lane}_capture_clock_buffer$stage]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $branch
      lappend buffers $buffer
    }
    set flops 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      if {![string match u_lane_rx${lane}.capture_* [$inst getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $branch
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr flops
    }
    foreach buffer $buffers {
      $buffer setLocation [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]
      $buffer setPlacementStatus PLACED
    }
    puts "Lane $lane capture branch: $flops flops behind [llength $buffers] buffers"
  }

  # Remove the tree buffers that the branch left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

# Give each partition's shift clock pin the net of its core clock pin. Both
# carry the core clock mux's output, and the tree builder, which sees no
# insertion behind the shift pin, put it about 200 ps after the core pin.
if {[info exists shared_clock_pins]} {
  lassign $shared_clock_pins master follower leader
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin [$inst findITerm $follower]
    $pin disconnect
    $pin connect [[$inst findITerm $leader] getNet]
  }
  set removed 1
  while {$removed} {
    set removed 0
    foreach buffer [$block getInsts] {
      if {![string match clkbuf_* [$buffer getName]]} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

# Move each leaf clock buffer into the fence that holds most of its sinks.
# The tree builder's buffers join no fence, so legalizing pushed a leaf of the
# pipe-bus trunk 50 um out of its fence, and 254 trunk registers broke the
# clock slew limit at the end of that wire.
set fenced 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]] || [$buffer getGroup] ne "NULL"} {
    continue
  }
  set net [[$buffer findITerm Y] getNet]
  set groups {}
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $buffer} {
      continue
    }
    set group [$sink getGroup]
    dict incr groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $groups] 0]
  if {$best eq "" || 2 * [dict get $groups $best] <= $sinks} {
    continue
  }
  [$block findGroup $best] addInst $buffer
  $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr fenced
}
puts "Leaf clock buffers moved into fences: $fenced"

# Give a stronger buffer to each leaf whose sinks see a slow edge
# Leaves of sixteen clock gates, whose clock pins take four times a flop's
# load, reached 59.8 ps at TT against the 60 ps limit after routing, while the
# builder had aimed every leaf at 50 ps at SS.
if {[info exists cts_leaf_slew]} {
  estimate_parasitics -placement
  set stronger 0
  set split 0
  set units [$block getDbUnitsPerMicron]
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    set master [[$buffer getMaster] getName]
    set at [lsearch -exact $cts_buffers $master]
    if {$worst <= $cts_leaf_slew || $at < 0} {
      continue
    }
    if {$at < [llength $cts_buffers] - 1} {
      replace_cell [get_cells [$buffer getName]] [lindex $cts_buffers [expr {$at + 1}]]
      incr stronger
      continue
    }

    # Give the gates and registers of a branch net that the strongest
    # buffer drives leaf buffers of their own, one for each cluster of them
    # within half of cts_cluster_diameter, placed at its centre
    set clusters {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $buffer || [string match clkbuf_* [$sink getName]]} {
        continue
      }
      lassign [$sink getLocation] x y
      set bin [list [expr {int(2 * $x / $units / $cts_cluster_diameter)}] [expr {int(2 * $y / $units / $cts_cluster_diameter)}]]
      dict lappend clusters $bin [list [get_pins [$iterm getName /]] $x $y]
    }
    dict for {bin members} $clusters {
      set pins [lmap member $members { lindex $member 0 }]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] / $units}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] / $units}]
      set name [$buffer getName]_sinks[incr split]
      insert_buffer -load_pins $pins -buffer_cell [lindex $cts_buffers end-1] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
  }
  puts "Leaf clock buffers made stronger: $stronger, leaves added on branch nets: $split"
}

# Read the constraints again, so that the port delays count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]

# Legalize the tree and repair at both corners
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose -report_file_name [stage_file reports/cts_check.rpt]

# Report both modes at both corners
estimate_parasitics -placement
report_scenes cts

save_stage 5_cts.odb
