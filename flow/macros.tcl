# Macro placement: point store in the north-west, grid in the north-east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pin channel between the faces of a pair, and the gap between grid rows. The gap is twice the row halo,
# so that it keeps no rows at all: rows that short would get no taps.
set channel 14.04
set row_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set store_offset 19.98

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# One row of face-to-face pairs from x, with its top at y. Pins are on the left edge, so the
# first macro of each pair is mirrored to face the second across the channel, and pairs meet back to back.
proc place_pairs {names x top channel} {
  set inst [[ord::get_db_block] findInst [lindex $names 0]]
  lassign [master_size [[$inst getMaster] getName]] width height
  set y [expr {$top - $height}]
  set channels {}
  foreach {west east} $names {
    place_on_track $west $x $y MY $top
    lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] $top]
    set x [expr {$x + $width + $channel}]
    place_on_track $east $x $y R0 $top
    set x [expr {$x + $width}]
  }
  return $channels
}

# place_macro puts the pins on their tracks and may round upwards: step down a track until the top is inside
proc place_on_track {name x y orientation top} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > round($top * $dbu)} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# Point store: set 0 and set 1, one pair each, flush north and about 20 um in from the west
set points [macros_of fakeram_256x128]
set channels [place_pairs $points [expr {$core_left + $store_offset}] $core_top $channel]

# Smallest distance from a signal pin of the given macros to an M5 track, zero where a track crosses a pin
proc m5_clearance {names} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set clearance $step
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set before [expr {([$box xMin] - $origin) % $step}]
      set after [expr {$step - $before - [$box dx]}]
      set clearance [expr {min($clearance, max(0, min($before, $after)))}]
    }
  }
  return $clearance
}

# Grid: banks 0 to 3 (set 0) in the top row and banks 4 to 7 (set 1) under it, flush north and east
set banks [macros_of fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] bank_width bank_height
set grid_width [expr {4 * $bank_width + 2 * $channel}]
set second_top [expr {$core_top - $bank_height - $row_gap}]

# A bank's signal pins are 24 nm long on M4, and the bank's M4 supply stripes start 24 nm behind them. Where an M5
# track crosses the pins, the router drops its vias onto them, and in run R17 every pin of three bank columns then
# broke the spacing to the stripes. The grid steps west by the amount, less than one M5 pitch, that keeps the M5
# tracks farthest from every bank pin.
set m5_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set best_shift 0
set best_clearance -1
for {set shift 0} {$shift < $m5_step} {incr shift} {
  set grid_left [expr {$core_right - $grid_width - $shift / double($dbu)}]
  place_pairs [lrange $banks 0 3] $grid_left $core_top $channel
  place_pairs [lrange $banks 4 7] $grid_left $second_top $channel
  set clearance [m5_clearance $banks]
  if {$clearance > $best_clearance} {
    set best_shift $shift
    set best_clearance $clearance
  }
  foreach name $banks {
    [$block findInst $name] setPlacementStatus UNPLACED
  }
}
set grid_left [expr {$core_right - $grid_width - $best_shift / double($dbu)}]
set grid_channels [place_pairs [lrange $banks 0 3] $grid_left $core_top $channel]
lappend grid_channels {*}[place_pairs [lrange $banks 4 7] $grid_left $second_top $channel]
if {$best_clearance <= 0} {
  utl::error FLW 922 "Every grid position within one M5 pitch of the east edge puts bank pins on M5 tracks"
}
lappend channels {*}$grid_channels

if {[llength $points] != 4 || [llength $banks] != 8} {
  utl::error FLW 920 "Expected 4 point store and 8 grid macros, found [llength $points] and [llength $banks]"
}
foreach name [concat $points $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pin channels keep global placement out, so that routes and hold buffers find room there later
foreach box $channels {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

utl::info FLW 921 "Macros placed: point store at x [format %.3f [expr {$core_left + $store_offset}]], grid at x [format %.3f $grid_left], bank pins [format %.3f [expr {$best_clearance / double($dbu)}]] um from M5 tracks"
