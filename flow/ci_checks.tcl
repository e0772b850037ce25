# Landing checks on the placed design

source [file join [file dirname [info script]] load.tcl]

open_stage 4_place.odb
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Read the constraints: a name that matches nothing warns, and fails here
puts "Checking constraints"
if {[catch { with_output_to_variable sdc_text { read_constraints } } message]} {
  fail "constraints: $message"
} else {
  foreach line [split $sdc_text \n] {
    if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
      fail "constraints: $line"
    }
  }
}
set_layout_rules
estimate_parasitics -placement

# Find unconstrained endpoints, unclocked registers, loops and lost clocks
puts "Checking timing setup"
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_text] \n] {
  if {[string match Warning* $line]} {
    fail "timing setup: $line"
  } elseif {$line ne ""} {
    puts "  $line"
  }
}

# Check legal placement of cells and macros
puts "Checking placement"
if {[catch { check_placement -verbose } message]} {
  fail "placement: $message"
}
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name stands [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    lassign $first name_a a
    lassign $second name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
puts "  [llength $macros] macros"

# Check that every supply pin is on its net and each net's grid is whole
puts "Checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
      }
    }
  }
}
if {$open_pins} {
  fail "supplies: $open_pins supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    fail "supplies: $net $message"
  }
}

if {[llength $failures]} {
  puts "Landing checks: [llength $failures] failed"
  exit 1
}
puts "Landing checks: all passed"
