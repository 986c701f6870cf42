# Die and core from the cell area

# The flow sizes cells before it reads the barred list itself, so it is set here first
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with each flop at the size of its scan twin, and macro area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$::env(CELL_AREA_UM2) ne ""} {
  puts "Cell area measured [format %.0f $cell_area] um2, taken as $::env(CELL_AREA_UM2) um2 from the settings"
  set cell_area $::env(CELL_AREA_UM2)
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]

# Die of width 2H, core inside by margin m on every side: (2H - 2m)(H - 2m) = core area
set row_height 0.270
set margin $::env(CORE_MARGIN_UM)
set die_height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
