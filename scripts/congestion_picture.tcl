# Routing congestion map of a placed layout, and its most congested gcells
# Environment: LAYOUT_DEF, OUT_DIR, PLATFORM_DIR, PROJECT_DIR

set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)

# Libraries
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$view.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$view.lef
}
read_def $::env(LAYOUT_DEF)

# The router finds the clock nets through the timing graph, so the constraints are read only to keep the clock on
# its own layers.
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# Global route
# The map is the estimate of OpenROAD's own global router on the same placement, with the flow's layers and capacity
# adjustment, and not the layout tool's global route. Overflow is allowed here, because a congested placement is
# where the map is needed most.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -congestion_report_file $out_dir/overflow.rpt -allow_congestion -verbose

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {![llength $macros]} {
  utl::error CHK 60 "No macros in $::env(LAYOUT_DEF)"
}

proc draw_map {} {
  global block dbu macros out_dir
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true

  # The macro obstructions take M2 to M4, so the map reads every macro as full. The macros are highlighted in
  # magenta, which lies outside the map's colour scale.
  foreach macro $macros {
    select -type Inst -name [lindex $macro 0] -highlight 3
  }
  gui::clear_selections

  # Die, with room on the east for the legend
  set die [$block getDieArea]
  set x1 [expr {[$die xMax] / double($dbu) + 30}]
  set y1 [expr {[$die yMax] / double($dbu) + 2}]
  save_image -area [list -2 -2 $x1 $y1] -width 1400 $out_dir/congestion.png
  gui::dump_heatmap Routing $out_dir/congestion.csv
}

gui::show draw_map false

# Ten most congested gcells outside the macros
# The map's file rounds its coordinates to four digits, so each gcell is found again on the grid from its lower-left
# corner, which lies within 0.05 um of the value written.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set x_edges {}
foreach x [$grid getGridX] {
  lappend x_edges [expr {$x / double($dbu)}]
}
lappend x_edges [expr {[$die xMax] / double($dbu)}]
set y_edges {}
foreach y [$grid getGridY] {
  lappend y_edges [expr {$y / double($dbu)}]
}
lappend y_edges [expr {[$die yMax] / double($dbu)}]

set csv [open $out_dir/congestion.csv]
gets $csv
set gcells {}
while {[gets $csv line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 usage
  set column [lsearch -real -sorted -bisect $x_edges [expr {$x0 + 0.06}]]
  set row [lsearch -real -sorted -bisect $y_edges [expr {$y0 + 0.06}]]
  lassign [lrange $x_edges $column [expr {$column + 1}]] x0 x1
  lassign [lrange $y_edges $row [expr {$row + 1}]] y0 y1
  set covered 0
  foreach macro $macros {
    lassign $macro name left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend gcells [list $column $row $usage]
  }
}
close $csv
if {[llength $gcells] < 10} {
  utl::error CHK 61 "Only [llength $gcells] gcells outside the macros in $out_dir/congestion.csv"
}
set gcells [lsort -real -decreasing -index 2 [lsort -integer -index 0 [lsort -integer -index 1 $gcells]]]

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set report [open $out_dir/congestion.txt w]
puts $report "Most congested gcells of [file tail $::env(LAYOUT_DEF)] outside the macros"
puts $report "Usage is that of the fuller direction, over all its layers."
puts $report "Each layer gives its tracks in use, the reserved share included, over the tracks in the gcell."
puts $report [format "%-8s %-8s %-8s %-8s %-7s %-6s %-6s %-6s %-6s %-6s %s" \
  x0_um y0_um x1_um y1_um usage_% M2 M3 M4 M5 M6 M7]
foreach gcell [lrange $gcells 0 9] {
  lassign $gcell column row usage
  set line [format "%-8.2f %-8.2f %-8.2f %-8.2f %-7.1f" [lindex $x_edges $column] [lindex $y_edges $row] \
    [lindex $x_edges [expr {$column + 1}]] [lindex $y_edges [expr {$row + 1}]] $usage]
  foreach layer $layers {
    set tracks [format "%d/%d" [expr {int([$grid getUsage $layer $column $row])}] \
      [expr {int([$grid getCapacity $layer $column $row])}]]
    append line [format " %-6s" $tracks]
  }
  puts $report [string trimright $line]
}
close $report
