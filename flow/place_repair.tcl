# Setup repair after detailed placement, then the placement reports

# This step of the flow reads no barred list of its own
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Slack by clock
foreach clock {clk_core clk_disp} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts $report [format "setup %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $clock $worst $total $failing]
  set hold [get_property [lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0] slack]
  puts $report [format "hold_ideal_clocks %s wns_ps %.1f" $clock $hold]
}

# Threshold mix and utilization
set counts {L 0 R 0 SL 0}
set spares {gates 0 ties 0}
set spare_kinds {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
  if {[regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind]} {
    dict incr spares [expr {$kind eq "tie" ? "ties" : "gates"}]
    dict incr spare_kinds $kind
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells %d lvt %d rvt %d slvt %d slvt_pct %.1f" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $report [format "spares gates %d ties %d cells_without_spares %d" [dict get $spares gates] [dict get $spares ties] \
  [expr {$cells - [dict get $spares gates] - [dict get $spares ties]}]]
puts $report "spare_kinds [lsort -stride 2 $spare_kinds]"
puts $report [format "area_um2 cells %.0f macros %.0f core %.0f utilization_pct %.1f" $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Density by region: west of the point store, under it, the central region, and under the grid
set store {}
set grid {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} { lappend store [$inst getBBox] }
  if {$master eq "fakeregfile_128x64"} { lappend grid [$inst getBBox] }
}
set store_left [tcl::mathfunc::min {*}[lmap box $store { $box xMin }]]
set store_right [tcl::mathfunc::max {*}[lmap box $store { $box xMax }]]
set store_bottom [tcl::mathfunc::min {*}[lmap box $store { $box yMin }]]
set grid_left [tcl::mathfunc::min {*}[lmap box $grid { $box xMin }]]
set grid_bottom [tcl::mathfunc::min {*}[lmap box $grid { $box yMin }]]
set regions [list \
  west [list [$core xMin] [$core yMin] $store_left [$core yMax]] \
  under_store [list $store_left [$core yMin] $store_right $store_bottom] \
  central [list $store_right [$core yMin] $grid_left [$core yMax]] \
  under_grid [list $grid_left [$core yMin] [$core xMax] $grid_bottom]]
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0) + [$box dx] * [$box dy]}]
      break
    }
  }
}
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "density %s width_um %.1f height_um %.1f pct %.1f" $name [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] [expr {100 * ([dict exists $used $name] ? [dict get $used $name] : 0) / $area}]]
}
close $report

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $::env(REPORTS_DIR)/3_place_paths.txt
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

write_def $::env(RESULTS_DIR)/3_place.def

# Placement checks: every endpoint and input constrained, macros legal, supplies connected
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
  puts $gaps
  utl::error FLW 940 "The constraints leave paths untimed"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 941 "Macro [$inst getName] is not fixed"
    }
  }
}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::error FLW 942 "Macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      utl::error FLW 943 "Macros $name and $other_name overlap"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
