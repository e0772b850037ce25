# Flat timing

source [file join [file dirname [info script]] flat_session.tcl]

set corner [setting CORNER]
set modes {func shift}
set path_count [setting PATH_COUNT 10]

run_check "Flat timing at $corner" {
  set copies [open_flat_session $corner $modes]

  # Judge setup and hold of each mode
  heading "Slack by mode (ps), limit 0"
  foreach mode $modes {
    set scene ${mode}_$corner
    foreach {side flag} {setup -max hold -min} {
      set worst [worst_slack $flag -scene $scene]
      set total [total_negative_slack $flag -scene $scene]
      if {abs($worst) > 1e6} {
        item 0 "$scene $side has constrained paths"
        continue
      }
      item [expr {$worst >= 0}] [format "%s %s WNS %.1f TNS %.1f" $scene $side $worst $total]
      set end [lindex [find_timing_paths -path_delay [string range $flag 1 end] -scenes $scene -sort_by_slack] 0]
      note "worst: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }

  # Collect the partition pins that carry data
  set clock_ports {core_clk rx0_clk rx1_clk scan_clk}
  set boundary {}
  foreach copy $copies {
    foreach pin [get_pins [get_full_name $copy]/*] {
      if {[get_property $pin name] ni $clock_ports} {
        lappend boundary $pin
      }
    }
  }
  note "[llength $boundary] partition pins carry data"

  # List the worst paths through those pins
  foreach mode $modes {
    set scene ${mode}_$corner
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -through $boundary -path_delay $delay -scenes $scene \
        -group_path_count $path_count -sort_by_slack]
      heading "Worst $side paths across a partition boundary, $scene (slack ps, start -> end)"
      item [expr {[llength $ends] > 0}] "[llength $ends] $side paths found across the boundary"
      set ranked [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]
      }]]
      foreach path [lrange $ranked 0 [expr {$path_count - 1}]] {
        lassign $path slack start finish
        note [format "%8.1f  %s -> %s" $slack $start $finish]
      }
    }
  }
}
