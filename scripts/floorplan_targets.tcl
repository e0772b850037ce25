# Utilization and channels

source [file join [file dirname [info script]] layout_session.tcl]

set layout [setting LAYOUT]

# Database units to microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

run_check "Floorplan targets of $level" {
  set block [read_layout $layout]

  # Standard cell area over the core, without fill, taps counted
  if {$level eq "rseq_port"} {
    set limit 58.0
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore]} {
        continue
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    heading "Utilization"
    note [format "core %.1f x %.1f um, %.0f um2, fill %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area $fill_area]
    set utilization [expr {100.0 * $cell_area / max($core_area, 1e-9)}]
    item [expr {$utilization <= $limit}] \
      [format "utilization %.1f%% (%.0f um2 of cells), at most %.0f%%" $utilization $cell_area $limit]
  }

  # Gaps between neighbouring partitions of the row
  if {$level eq "rseq_top"} {
    set limit 12.0
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "rseq_port"} {
        set box [$inst getBBox]
        lappend partitions [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$inst getName]]
      }
    }
    heading "Channels between partitions (um)"
    item [expr {[llength $partitions] == 8}] "[llength $partitions] partitions, 8 expected"
    set partitions [lsort -real -index 0 $partitions]
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      lassign $west -> west_edge west_y west_name
      lassign $east east_edge -> east_y east_name
      set channel [expr {$east_edge - $west_edge}]
      item [expr {$channel > 0 && $channel <= $limit && abs($east_y - $west_y) < 0.001}] \
        [format "%s to %s: %.2f, at most %.0f, both at y %.2f and %.2f" \
          $west_name $east_name $channel $limit $west_y $east_y]
    }
  }

  if {$level ni {rseq_port rseq_top}} {
    item 0 "level $level is rseq_port or rseq_top"
  }
}
