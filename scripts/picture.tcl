# Layout picture

# Read the views and the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and the grid from above
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
