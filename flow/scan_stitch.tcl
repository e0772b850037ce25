# Scan stitching

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order {x y item} entries along rows of a serpentine, each row about
# 1.7 times the mean spacing high, which keeps the path near its shortest
proc serpentine {entries} {
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x1) * ([tcl::mathfunc::max {*}$ys] - $y1))}]
  set band [expr {max(1.0, 1.7 * sqrt($area / [llength $entries]))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int(($y - $y1) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove what only drove a port before the chain took it over
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    set input_net NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set input_net [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Join one chain from its scan input to its scan output
proc stitch_chain {flops chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set link 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block scan_chain${chain}_link[incr link]]
      $output connect $previous
    }
  }
  set out [$::block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  drop_dead_drivers $old
  $out connect $previous
}

# Sort the scan flops by clock domain
set domains [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  dict lappend domains $domain [list {*}[location $inst] $inst]
}
if {[llength $unknown]} {
  error "Scan flops without a traceable clock: [llength $unknown], first [lindex $unknown 0]"
}

# Cut each domain's serpentine into its chains. A chain may not end on a
# synchronizer's first stage, so such a flop is moved back from the end.
set chain_report [open [stage_file reports/scan_chains.txt] w]
foreach {domain chains} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "No scan flops on $domain"
  }
  set order [serpentine [dict get $domains $domain]]
  set count [llength $chains]
  set total [llength $order]
  foreach chain $chains index [lsearch -all $chains *] {
    set flops [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
      if {![regexp $sync_first_stage [[lindex $flops $last] getName]]} {
        break
      }
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    stitch_chain $flops $chain
    puts $chain_report [format "chain %2d %-10s %5d flops" $chain $domain [llength $flops]]
    if {[llength $flops] > $scan_chain_limit} {
      puts "Warning: chain $chain holds [llength $flops] flops, over $scan_chain_limit"
    }
  }
  puts "Stitched $total flops of $domain into $count chains"
}
close $chain_report

# Build a buffer tree on scan enable by location, level by level
set enable_net [port_net scan_en]
set loads [lmap iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} { list {*}[location [$iterm getInst]] $iterm } else { continue }
}]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set level_index 0
while {[llength $loads] > $scan_enable_fanout} {
  incr level_index
  set order [serpentine $loads]
  set inputs {}
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_fanout} {
    set members [lrange $order $first [expr {$first + $scan_enable_fanout - 1}]]
    set name scan_en_tree${level_index}_[llength $inputs]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  set loads $inputs
  puts "Scan enable level $level_index: [llength $loads] buffers"
}
foreach entry $loads {
  set iterm [lindex $entry 2]
  $iterm disconnect
  $iterm connect $enable_net
}
connect_supplies
