# Power grid

source [file join [file dirname [info script]] load.tcl]

open_stage 1_floorplan.odb
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  set pitch_option [expr {[llength $cut_pitch] ? [list -cut_pitch $cut_pitch] : {}}]
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$pitch_option
}

# Join macros and partitions to the grid
if {[info exists pdn_macro_grids]} {
  foreach macro_grid $pdn_macro_grids {
    lassign $macro_grid name cells halo connects straps
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach strap $straps {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    }
    foreach connect $connects {
      lassign $connect lower upper cut_pitch
      set pitch_option [expr {[llength $cut_pitch] ? [list -cut_pitch $cut_pitch] : {}}]
      add_pdn_connect -grid $name -layers [list $lower $upper] {*}$pitch_option
    }
  }
}

pdngen -failed_via_report [stage_file reports/pdn_failed_vias.rpt]

# Check that every supply shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [stage_file reports/pdn_$net.rpt]
}

save_stage 2_pdn.odb
