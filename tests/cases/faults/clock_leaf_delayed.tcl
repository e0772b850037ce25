# Lane clock leaf delayed

source [file join [file dirname [info script]] edit_layout.tcl]

set block [open_layout $::env(LAYOUT)]

# Put six small buffers in front of one lane register's clock pin, which
# makes that sink late by far more than the skew limit
set cell [find_cell $block {u_eb0.write_gray\[0\]*}]
set clock_pin [$cell findITerm CLK]
set input [$clock_pin getNet]
set nets [list $input]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$cell getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_clock_buffer$stage]
  set output [odb::dbNet_create $block fault_clock_net$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend nets $output
  set input $output
}
$clock_pin disconnect
$clock_pin connect $input
puts "Delayed the clock of [$cell getName] by six buffers"

reroute $block $nets
save_layout $::env(OUTPUT)
