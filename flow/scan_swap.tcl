# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

open_stage 2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Pick the plain flops that have a scan twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend plain [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
}

# Replace each flop by its twin under the same name and place, so that
# constraints and the equivalence check still find it. SDFH has only QN,
# like the plain flop, so the stored value keeps its polarity.
set counts [dict create]
foreach entry $plain {
  lassign $entry inst twin_name
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  $twin setOrient $orient
  $twin setOrigin $x $y
  $twin setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  dict incr counts $twin_name
}
connect_supplies

dict for {twin_name count} $counts {
  puts "Swapped $count flops to $twin_name"
}
puts "Scan flops [llength $plain]"

save_stage 3_scan.odb
