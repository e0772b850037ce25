# Placement estimate of parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

# Read the Liberty views first, because they set the capacitance unit that
# the kit's wire values are given in
read_timing_views SS
read_db $::env(LAYOUT)
set_layout_rules

# Estimate the wires for a timing session
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "Wrote $::env(SPEF) from $::env(LAYOUT)"
