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

# Draw cells, macros and pins without the grid and the routing
set options {}
foreach {control value} {
  {Nets/Power} false {Nets/Ground} false {Nets/Signal} false {Instances/Physical/*} false
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
