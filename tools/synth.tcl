# Synthesis with gatesyn

set level $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read slow-corner cells of two thresholds; the first file sets the units
foreach vt {LVT RVT} {
  foreach {family stamp suffix} {
    INVBUF 220122 .lib.gz AO 211120 .lib.gz OA 211120 .lib.gz
    SEQ 220123 .lib SIMPLE 211120 .lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_${stamp}$suffix
  }
}

# Read the macro views last, as they are in other units
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Bar the delay and fractional cells, and every flop without a scan twin.
# Scan flops come in by the flow's swap, so synthesis uses none.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*
}

# Keep every register of the text with its own value, not its complement,
# so that sign-off's register pairing and the equivalence check hold
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design; a hardened partition stays a box at the top
set boxes {}
foreach box $::env(BLACK_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)

# Read the constraints, which may source sign-off's procedures
foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Build for a late derate 5% above the layout's, since gatesyn keeps no
# margin of its own for what placement and the clock tree lose
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -stages $out_dir/stages

# Write reports and the netlist
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
