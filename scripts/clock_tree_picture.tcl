# Picture of the clock tree: the clock nets' wiring over the macros, with the clock gates and the SRAM clock
# buffers highlighted
# Environment: LAYOUT_DEF, PICTURE (PNG), PLATFORM_DIR

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

set gates {}
set sram_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  } elseif {[string match sram_clock_buffer_* [$inst getName]]} {
    lappend sram_buffers [$inst getName]
  }
}
if {![llength $gates] || ![llength $sram_buffers]} {
  utl::error CHK 70 "No clock gates or no SRAM clock buffers in $::env(LAYOUT_DEF)"
}

proc draw_picture {} {
  global gates sram_buffers
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $gates {
    select -type Inst -name $name -highlight 0
  }
  foreach name $sram_buffers {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections
  save_image -width 1400 $::env(PICTURE)
}

gui::show "draw_picture" false
