# Buffers upsized past the utilization limit

source [file join [file dirname [info script]] edit_layout.tcl]

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Give every buffer of x2 to x4 the footprint of a BUFx16f, which adds far
# more than the margin below the limit
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^BUFx[234]_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    incr swapped
  }
}
puts "Swapped $swapped buffers to BUFx16f"
save_layout $::env(OUTPUT)
