# Picture of the ECO layout with the nets that the change routed, and its gates or the cells whose pins it moved,
# highlighted over the block
# Environment: LAYOUT_DEF, ECO_MAP (the ECO stage's record), PICTURE (PNG), PLATFORM_DIR, and ZOOM (x0 y0 x1 y1 in
# um) for a part of the block only

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# Sections of the record, split by blank lines and known by their headers: gates, moved pins and nets
set record [open $::env(ECO_MAP)]
set sections [regexp -all -inline {(?:[^\n]+\n)+} [read $record]]
close $record
set instances {}
set nets {}
foreach section $sections {
  set lines [split [string trim $section] "\n"]
  set rows [lrange $lines 1 end]
  switch -glob -- [lindex $lines 0] {
    "gate *" {
      foreach line $rows {
        lappend instances [lindex $line 2]
      }
    }
    "instance *" {
      foreach line $rows {
        lappend instances [lindex $line 0]
      }
    }
    "net *" {
      foreach line $rows {
        lappend nets [lindex $line 0]
      }
    }
  }
}
if {![llength $instances] || ![llength $nets]} {
  utl::error CHK 50 "No gates or nets in $::env(ECO_MAP)"
}

proc draw_picture {} {
  global instances nets
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  foreach name $instances {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections
  if {[info exists ::env(ZOOM)]} {
    save_image -area $::env(ZOOM) -width 1400 $::env(PICTURE)
  } else {
    save_image -width 1400 $::env(PICTURE)
  }
}

gui::show "draw_picture" false
