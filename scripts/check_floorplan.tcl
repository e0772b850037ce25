# Floorplan and scan check

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.cfg.tcl"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/4_place.def"}]
source flow/platform.cfg.tcl
source $settings
puts "Checking $def against $settings"

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1 &&
        [microns [$box yMin]] < $y2 && [microns [$box yMax]] > $y1}
}

# Trace a clock pin back to its port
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
# Utilization of the core outside the blocked area
puts "Utilization"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {[info exists blocked_area]} {
  lassign $blocked_area block_x1 block_y1 block_x2 block_y2
  set core_area [expr {$core_area - ($block_x2 - $block_x1) * ($block_y2 - $block_y1)}]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set low_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
      incr low_vt [string match *_SL [$master getName]]
    }
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  core %.0f um2, cells %.0f um2, macros %.0f um2, placed %.1f%%" \
  $core_area $cell_area $macro_area $placed]
if {[info exists target_utilization]} {
  set routed [expr {$placed * (1.0 + $routed_growth)}]
  check [expr {$routed <= $target_utilization}] \
    [format "routed utilization %.1f%% (placed plus %.0f%%), at most %.0f%%" \
      $routed [expr {100 * $routed_growth}] $target_utilization]
}
set slvt_share [expr {100.0 * $low_vt / max(1, $cells)}]
check [expr {$slvt_share <= 28.0}] [format "SLVT %.2f%% of %d cells, at most 28%%" $slvt_share $cells]

# Keep-outs: nothing of the design in the blocked area, lane logic in its fences
puts "Keep-outs"
if {[info exists blocked_area]} {
  set inside 0
  foreach inst [$block getInsts] {
    incr inside [overlaps [$inst getBBox] {*}$blocked_area]
  }
  check [expr {!$inside}] "no cell in the blocked area $blocked_area ($inside found)"
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr shapes [overlaps $sbox {*}$blocked_area]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set wire_box [$wire getBBox]
      if {$wire_box ne "NULL"} {
        incr shapes [overlaps $wire_box {*}$blocked_area]
      }
    }
  }
  check [expr {!$shapes}] "no wire or grid shape in the blocked area ($shapes found)"
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins [overlaps $box {*}$blocked_area]
      }
    }
  }
  check [expr {!$pins}] "no pin in the blocked area ($pins found)"
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $block_x1 && [microns [$box yMin]] <= $block_y1 &&
        [microns [$box xMax]] >= $block_x2 && [microns [$box yMax]] >= $block_y2} {
      set blocked 1
    }
  }
  check $blocked "placement blockage covers the blocked area"
}
if {[info exists fences]} {
  foreach fence $fences {
    lassign $fence name place span patterns domain
    set region [$block findRegion fence_$name]
    if {$region eq "NULL"} {
      check 0 "fence fence_$name exists"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} {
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
          incr members
          set cell [$inst getBBox]
          if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
              [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
          }
          break
        }
      }
    }
    switch $place {
      bottom { set at_edge [expr {[$box yMin] <= [$core yMin]}] }
      top { set at_edge [expr {[$box yMax] >= [$core yMax]}] }
      default { set at_edge 1 }
    }
    check [expr {$members && !$outside && $at_edge}] \
      [format "%s logic inside its fence (%s, %d cells, %d outside, x %.1f-%.1f y %.1f-%.1f um)" \
        $name $place $members $outside [microns [$box xMin]] [microns [$box xMax]] \
        [microns [$box yMin]] [microns [$box yMax]]]
  }
}

# Pin sides and spans
puts "Pins"
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc pin_edge {box} {
  set tolerance [expr {$::dbu / 2}]
  if {[$box yMin] <= [$::die yMin] + $tolerance} { return bottom }
  if {[$box yMax] >= [$::die yMax] - $tolerance} { return top }
  if {[$box xMin] <= [$::die xMin] + $tolerance} { return left }
  if {[$box xMax] >= [$::die xMax] - $tolerance} { return right }
  return inside
}
proc matching_pins {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
foreach {edge patterns} $pin_sides {
  set pins [matching_pins $patterns]
  set wrong [lmap bterm $pins { expr {[pin_edge [pin_box $bterm]] eq $edge ? [continue] : [$bterm getName]} }]
  check [expr {[llength $pins] && ![llength $wrong]}] \
    "[llength $pins] pins of $patterns on the $edge edge ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}])"
}
set edge_length [dict create bottom [microns [$die dx]] top [microns [$die dx]] left [microns [$die dy]] right [microns [$die dy]]]
foreach group $pin_groups {
  lassign $group edge start end patterns
  set from [expr {$start * [dict get $edge_length $edge]}]
  set to [expr {$end * [dict get $edge_length $edge]}]
  set pins [matching_pins $patterns]
  set wrong 0
  foreach bterm $pins {
    set box [pin_box $bterm]
    set along [microns [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    incr wrong [expr {[pin_edge $box] ne $edge || $along < $from || $along > $to}]
  }
  check [expr {[llength $pins] && !$wrong}] [format "%d pins of %s on %s %.1f-%.1f um (%d outside)" \
    [llength $pins] $patterns $edge $from $to $wrong]
}
if {[info exists partition_pins]} {
  set wrong 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_port([0-9]+)$} [$inst getName] -> index]} {
      continue
    }
    set box [$inst getBBox]
    foreach bterm [matching_pins [lmap pattern $partition_pins { string cat p${index}_ $pattern }]] {
      incr count
      set pin [pin_box $bterm]
      incr wrong [expr {[pin_edge $pin] ne "bottom" || [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]}]
    }
  }
  check [expr {$count && !$wrong}] "$count lane and transmit pins on the south edge under their partition ($wrong elsewhere)"
}
if {[info exists clock_channel]} {
  set west [[$block findInst [lindex $clock_channel 0]] getBBox]
  set east [[$block findInst [lindex $clock_channel 1]] getBBox]
  foreach name $clock_pins {
    set pin [pin_box [$block findBTerm $name]]
    check [expr {[pin_edge $pin] eq "bottom" && [$pin xMin] >= [$west xMax] && [$pin xMax] <= [$east xMin]}] \
      "$name on the south edge between $clock_channel"
  }
}

# Macro orientation
puts "Macros"
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
check [expr {![llength $turned]}] "$macros macros stand R0 or MY ([llength $turned] turned[expr {[llength $turned] ? ", first [lindex $turned 0]" : ""}])"

# Scan chains: trace each from its input to its output
puts "Scan chains"
# Find the next scan input or the chain's output from a net, through the
# buffers and inverters that repair may have put on the way
proc next_in_chain {net chain} {
  set nets [list $net]
  for {set step 0} {$step < 100 && [llength $nets]} {incr step} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list end $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}
set chained [dict create]
foreach {domain chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && [llength $flops] <= 100000} {
      lassign [next_in_chain $net $chain] kind object
      if {$kind eq "end"} {
        set end $object
        break
      } elseif {$kind ne "flop" || [dict exists $chained [$object getName]]} {
        break
      }
      lappend flops $object
      dict set chained [$object getName] $chain
      set net [[$object findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap inst $flops { clock_port [$inst findITerm CLK] }]]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    check [expr {$end ne "" && [llength $flops] && [llength $flops] <= $scan_chain_limit}] \
      "chain $chain runs from scan_in to scan_out through [llength $flops] flops, at most $scan_chain_limit"
    check [expr {$domains eq [list $domain]}] "chain $chain stays on $domain ($domains)"
    check [expr {![regexp $sync_first_stage $last]}] "chain $chain ends on $last, no synchronizer's first stage"
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
check [expr {![llength $loose]}] "[dict size $chained] scan flops chained, [llength $loose] left out"

# Routing layers against the specification's limit
puts "Routing layers"
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
check [expr {$max_routing_layer eq $limit_layer}] "signal routing stops at $max_routing_layer, the limit $limit_layer"
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr high_pins [expr {[[$box getTechLayer] getRoutingLevel] > $limit_level}]
    }
  }
}
check [expr {!$high_pins}] "no signal pin above $limit_layer ($high_pins found)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        incr high_wires [expr {[[$shape getTechLayer] getRoutingLevel] > $limit_level}]
      }
    }
  }
}
check [expr {!$high_wires}] "no signal wire above $limit_layer ($high_wires found)"
if {$level eq "rseq_port"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  check [expr {$supply_layers eq $pdn_pin_layers}] "supply pins on $supply_layers straps, the partition's $pdn_pin_layers"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
