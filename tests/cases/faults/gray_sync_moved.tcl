# Gray synchronizer bit moved away

source [file join [file dirname [info script]] edit_layout.tcl]

set block [open_layout $::env(LAYOUT)]

# Move bit 2 of the write pointer's first stage to the far corner, out of its
# fence, which would otherwise pull it back beside its neighbours
set cell [find_cell $block {u_eb0.u_write_gray_sync.stage1\[2\]*}]
set group [$cell getGroup]
if {$group ne "NULL"} {
  $group removeInst $cell
}
set core [$block getCoreArea]
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
$cell setLocation [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]
$cell setPlacementStatus PLACED
puts "Moved [$cell getName] to [$cell getLocation]"

# Route its nets again
set nets {}
foreach iterm [$cell getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
    lappend nets [$iterm getNet]
  }
}
reroute $block $nets
save_layout $::env(OUTPUT)
