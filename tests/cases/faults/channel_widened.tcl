# Partition moved out of its row pitch

source [file join [file dirname [info script]] edit_layout.tcl]

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Move the east partition 8 um further east, which opens its channel to 20 um
set partition [$block findInst u_port7]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 8 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus FIRM
puts "Moved u_port7 from $x to [lindex [$partition getLocation] 0]"
file mkdir [file dirname $::env(OUTPUT)]
write_def $::env(OUTPUT)
puts "Wrote $::env(OUTPUT)"
