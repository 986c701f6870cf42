# Taps and end caps from the generated tap list

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Spare gates between the taps, fixed before global placement
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Channel mouths
# Under each macro cluster's lowest row the channels' wires turn east and west along the macros' bottom edge, where
# global routing overflowed on M2, M4 and M6 (run R26). A band under the row keeps global placement out, so that
# local nets leave those tracks to the channel wires. It is laid after the spare gates, which keep their places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth_depth 5.4
foreach master_name {fakeram_256x128 fakeregfile_128x64} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set blockage [odb::dbBlockage_create $block $x0 [expr {$y1 - round($mouth_depth * $dbu)}] $x1 $y1]
  $blockage setSoft
}
