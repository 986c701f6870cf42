# Picture of a saved layout for runs/ and the README
# Environment: LAYOUT_DEF, PICTURE (PNG), PLATFORM_DIR

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1400 $::env(PICTURE)
}

gui::show "draw_picture" false
