# Gray pointer crossings

# A bit's delay is its late data path from the launching register's clock pin
# to the D pin of its first synchronizer stage, without clock latency as the
# max-delay bound of the constraints counts it, and a bus's spread is its
# largest bit delay less its smallest. SCOPE=hierarchy times every copy in the
# flat top instead of the partition alone.

set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "partition"}]
if {$scope eq "hierarchy"} {
  source [file join [file dirname [info script]] flat_session.tcl]
} else {
  source [file join [file dirname [info script]] partition_session.tcl]
}

set corner [setting CORNER]
set delay_limit 500.0
set spread_limit 60.0
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
# EB_DEPTH of 16 gives pointers of 5 bits
set pointer_bits 5

# Distance between two cells of the partition's layout, in microns
proc distance {from to} {
  set block [ord::get_db_block]
  set first [$block findInst $from]
  set second [$block findInst $to]
  if {$first eq "NULL" || $second eq "NULL"} {
    return -1
  }
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [$block getDbUnitsPerMicron]}]
}

# Add a row to the table, with its header in a new file
proc table_row {fields} {
  if {$::table eq ""} {
    return
  }
  set fresh [expr {![file exists $::table]}]
  set output [open $::table a]
  if {$fresh} {
    puts $output "crossing,corner,bits,worst_ps,earliest_ps,spread_ps,delay_limit_ps,spread_limit_ps,verdict"
  }
  puts $output [join $fields ,]
  close $output
}

# Measure every bit of one crossing and judge its delay and spread
proc measure_crossing {prefix lane source sync launch width} {
  set bus "${prefix}u_eb$lane.$source -> u_eb$lane.$sync"
  set bits {}
  foreach pin [get_pins -quiet ${prefix}u_eb$lane.$sync.stage1*/D] {
    set cell [get_full_name [get_property $pin instance]]
    if {[regexp {stage1\[([0-9]+)\]} $cell -> bit]} {
      lappend bits [list $bit $pin $cell]
    } elseif {$width == 1 && [regexp {stage1[^\[]*$} $cell]} {
      lappend bits [list 0 $pin $cell]
    }
  }
  item [expr {[llength $bits] == $width}] "$bus: [llength $bits] bits, $width expected"

  set delays {}
  set strangers {}
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit pin cell
    set ends [find_timing_paths -from [get_clocks $launch] -to $pin -path_delay max]
    if {![llength $ends]} {
      item 0 "$bus bit $bit has a timed path from $launch"
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property [get_property $end startpoint] instance]]
    set own [expr {$width == 1 ? "${prefix}u_eb$lane.$source*" : "${prefix}u_eb$lane.$source\\\[$bit\\\]*"}]
    if {![string match $own $start]} {
      lappend strangers $start
    }
    set delay [get_property [lindex [get_property $end points] end] arrival]
    lappend delays $delay
    if {$::scope eq "partition"} {
      note [format "bit %d  %6.1f ps  %5.1f um from %s" $bit $delay [distance $start $cell] $start]
    } else {
      note [format "bit %d  %6.1f ps from %s" $bit $delay $start]
    }
  }
  if {[llength $strangers]} {
    item 0 "$bus launched by its own pointer register (also [lindex $strangers 0])"
  }

  if {[llength $delays] != $width} {
    table_row [list $bus $::corner [llength $delays] n/m n/m n/m $::delay_limit $::spread_limit FAIL]
    return
  }
  set worst [tcl::mathfunc::max {*}$delays]
  set earliest [tcl::mathfunc::min {*}$delays]
  set spread [expr {$worst - $earliest}]
  set delay_ok [expr {$worst <= $::delay_limit}]
  set spread_ok [expr {$spread <= $::spread_limit}]
  item $delay_ok [format "%s delay %.1f ps, at most %.0f" $bus $worst $::delay_limit]
  item $spread_ok [format "%s spread %.1f ps, at most %.0f" $bus $spread $::spread_limit]
  table_row [list $bus $::corner $width [format %.1f $worst] [format %.1f $earliest] [format %.1f $spread] \
    [format %.0f $::delay_limit] [format %.0f $::spread_limit] [expr {$delay_ok && $spread_ok ? "PASS" : "FAIL"}]]
}

run_check "Gray crossings of the $scope at $corner" {
  # Open the partition alone, or the top with every copy's wires in place
  if {$scope eq "hierarchy"} {
    set copies [lmap copy [open_flat_session $corner func] { get_full_name $copy }]
  } elseif {$scope eq "partition"} {
    open_routed_partition $corner [setting LAYOUT [stage_file final.odb]]
    set copies {""}
  } else {
    item 0 "scope $scope is partition or hierarchy"
    set copies {}
  }

  # Measure the write pointer into the core, the read pointer into the lane
  # and the overflow toggle of each elastic buffer
  heading "Crossings (delay and spread in ps, limits $delay_limit and $spread_limit)"
  foreach copy $copies {
    set prefix [expr {$copy eq "" ? "" : "$copy/"}]
    set plane [expr {[regexp {([0-9]+)$} $copy -> number] ? $number : ""}]
    foreach lane {0 1} {
      set lane_clock [expr {$plane eq "" ? "rx${lane}_clk" : "p${plane}_rx${lane}_clk"}]
      measure_crossing $prefix $lane write_gray u_write_gray_sync $lane_clock $pointer_bits
      measure_crossing $prefix $lane read_gray u_read_gray_sync core_clk $pointer_bits
      measure_crossing $prefix $lane overflow_toggle u_overflow_sync $lane_clock 1
    }
  }
}
