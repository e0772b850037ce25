# ASAP7 kit settings

set platform_dir $::env(PLATFORM_DIR)

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set fakeram_dir $platform_dir/lef
set site asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules

# Timing views by corner
proc cell_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach {family stamp suffix} {
      AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
      SEQ 220123 .lib SIMPLE 211120 .lib.gz
    } {
      lappend libs [file join $::platform_dir lib NLDM \
        asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}${suffix}]
    }
  }
  return $libs
}

# Cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx4_ASAP7_75t_R

# The kit's fractional cells and all flops without a scan twin stay out of
# every repair; scan flops and clock gates are placed by the flow only.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*
}

# Fill of every threshold
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]

# Rows and taps
set tap_distance 25
set macro_row_halo {2 2}

# The specification's clock slew limit at the typical corner, reported after
# the clock tree and after routing
set clock_slew_target 60
