# Gray pointer crossings

# A bit's delay is its late data path from the launching register's clock pin
# to the D pin of its first synchronizer stage, without clock latency as the
# max-delay bound of the constraints counts it, and a bus's spread is its
# largest bit delay less its smallest.

source [file join [file dirname [info script]] partition_session.tcl]

set corner [setting CORNER]
set layout [setting LAYOUT [stage_file final.odb]]
set delay_limit 500.0
set spread_limit 60.0
# EB_DEPTH of 16 gives pointers of 5 bits
set pointer_bits 5

# Distance between two cells, in microns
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

run_check "Gray crossings at $corner" {
  open_routed_partition $corner $layout

  # Measure every bit of the two pointer buses of each elastic buffer
  heading "Buses (delay and spread in ps, limits $delay_limit and $spread_limit)"
  foreach lane {0 1} {
    foreach {pointer sync launch} [list write_gray u_write_gray_sync rx${lane}_clk read_gray u_read_gray_sync core_clk] {
      set bus "u_eb$lane.$pointer -> u_eb$lane.$sync"
      set bits {}
      foreach pin [get_pins -quiet u_eb$lane.$sync.stage1*/D] {
        set cell [get_full_name [get_property $pin instance]]
        if {[regexp {stage1\[([0-9]+)\]} $cell -> bit]} {
          lappend bits [list $bit $pin $cell]
        }
      }
      item [expr {[llength $bits] == $pointer_bits}] "$bus: [llength $bits] bits, $pointer_bits expected"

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
        if {![string match "u_eb$lane.$pointer\\\[$bit\\\]*" $start]} {
          lappend strangers $start
        }
        set delay [get_property [lindex [get_property $end points] end] arrival]
        lappend delays $delay
        note [format "bit %d  %6.1f ps  %5.1f um from %s" $bit $delay [distance $start $cell] $start]
      }
      if {[llength $strangers]} {
        item 0 "$bus launched by its own pointer register (also [lindex $strangers 0])"
      }

      if {[llength $delays] == $pointer_bits} {
        set worst [tcl::mathfunc::max {*}$delays]
        set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
        item [expr {$worst <= $delay_limit}] [format "%s delay %.1f ps, at most %.0f" $bus $worst $delay_limit]
        item [expr {$spread <= $spread_limit}] [format "%s spread %.1f ps, at most %.0f" $bus $spread $spread_limit]
      }
    }
  }
}
