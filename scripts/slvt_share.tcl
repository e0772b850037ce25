# SLVT share

source [file join [file dirname [info script]] layout_session.tcl]

set layout [setting LAYOUT]
set counts_path [setting COUNTS]
set limit 28.0

# Share of SLVT cells among those of the given kinds
proc share {counts kinds} {
  set total 0
  set slvt 0
  foreach kind $kinds {
    incr total [dict get $counts $kind total]
    incr slvt [dict get $counts $kind slvt]
  }
  return [list $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
}

# Judge the logic cells and show the share with every standard cell
proc report_share {label counts} {
  lassign [share $counts logic] slvt total percent
  item [expr {$total > 0 && $percent <= $::limit}] \
    [format "%s: %d SLVT of %d logic cells, %.2f%%, at most %.0f%%" $label $slvt $total $percent $::limit]
  lassign [share $counts {logic fill tap decap}] slvt total percent
  note [format "%s with fill, tap and decap cells: %d SLVT of %d, %.2f%%" $label $slvt $total $percent]
}

run_check "SLVT share of $level" {
  set block [read_layout $layout]

  # Count standard cells by kind and threshold voltage
  set counts [dict create]
  set macros {}
  set unknown {}
  foreach kind {logic fill tap decap} {
    dict set counts $kind [dict create total 0 slvt 0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend macros $name
      continue
    }
    if {![$master isCore]} {
      lappend unknown $name
      continue
    }
    switch -glob -- "[$master getType] $name" {
      "CORE_SPACER *" - "* FILLER*" { set kind fill }
      "CORE_WELLTAP *" - "* TAPCELL*" { set kind tap }
      "* DECAP*" { set kind decap }
      default { set kind logic }
    }
    if {![regexp {_(R|L|SL)$} $name -> threshold]} {
      lappend unknown $name
    }
    dict update counts $kind entry {
      dict incr entry total
      dict incr entry slvt [expr {$threshold eq "SL"}]
    }
  }
  item [expr {![llength $unknown]}] \
    "every cell is a macro or an ASAP7 standard cell of a known threshold ([llength $unknown] others[expr {[llength $unknown] ? ", first [lindex $unknown 0]" : ""}])"

  heading "SLVT share (logic cells exclude fill, tap and decap cells)"
  report_share $level $counts
  dict for {kind entry} $counts {
    note [format "%-6s %7d cells, %6d SLVT" $kind [dict get $entry total] [dict get $entry slvt]]
  }

  # Keep the partition's counts for the top, and there count the whole design
  # with the partition once a copy
  if {$level eq "rseq_port"} {
    file mkdir [file dirname $counts_path]
    set output [open $counts_path w]
    puts $output $counts
    close $output
    note "counts written to $counts_path"
  } else {
    require_inputs [list $counts_path]
    set input [open $counts_path]
    set partition [read $input]
    close $input
    set copies [llength [lsearch -all -exact $macros rseq_port]]
    item [expr {$copies == 8}] "$copies copies of rseq_port in the top, 8 expected"
    set whole $counts
    foreach kind [dict keys $counts] {
      foreach field {total slvt} {
        dict set whole $kind $field [expr {[dict get $counts $kind $field] + $copies * [dict get $partition $kind $field]}]
      }
    }
    report_share "whole design" $whole
  }
}
