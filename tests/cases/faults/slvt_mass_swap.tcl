# Buffers and inverters swapped to SLVT

source [file join [file dirname [info script]] edit_layout.tcl]

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Swap every LVT and RVT buffer, inverter and delay cell for its SLVT twin,
# which has the same footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^((BUF|INV|HB)[^_]*_ASAP7_75t)_(L|R)$} $name -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Swapped $swapped buffers, inverters and delay cells to SLVT"
save_layout $::env(OUTPUT)
