# Power grid: M1/M2 rails, M5/M6 straps over core and macros, sparse M7 straps to an M8/M9 mesh with the block pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 20.0 -offset 5.0
# M8 at half the M9 pitch puts three or four straps of each net across every grid bank. At 20 um only one crossed
# each row of banks, and a bank's M7 straps carried its 13 mA up to 18 um (20.7 mV, run R18).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 at pdngen's default cut pitch breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 vias at the default pitch break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# M5 and M6 straps over each SRAM reach its M4 supply pins, and M7 straps over it reach the M8 mesh, since the
# core's M7 straps miss the narrow macros.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macro_halo [list $halo_x $halo_y $halo_x $halo_y]
set point_masters {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeregfile* [$master getName]]} {
    lappend banks [$master getName]
  } else {
    lappend point_masters [$master getName]
  }
}

# Point store
# Its halo is only 0.1 um deep in y, so that the core straps reach the top rail of the rows under the store and
# drop their vias on it. With the rows' own 1 um halo that rail had no via along the whole store.
define_pdn_grid -name point_store -voltage_domains CORE -macro -cells [lsort -unique $point_masters] \
  -halo [list $halo_x 0.1]
add_pdn_stripe -grid point_store -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid point_store -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid point_store -layer M7 -width 0.544 -spacing 0.448 -pitch 4.0 -offset 1.0
add_pdn_connect -grid point_store -layers {M4 M5}
add_pdn_connect -grid point_store -layers {M5 M6}
add_pdn_connect -grid point_store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid point_store -layers {M7 M8}

# Grid banks
# A grid bank draws over six times the point store's current per area. Its straps are spread over the whole
# 8.36 um width, two or more a net on each layer, because pdngen drops a strap that reaches into the halo of the
# bank it abuts.
define_pdn_grid -name grid_bank -voltage_domains CORE -macro -cells [lsort -unique $banks] -halo $macro_halo
add_pdn_stripe -grid grid_bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid grid_bank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid grid_bank -layer M7 -width 0.544 -spacing 0.448 -pitch 2.8 -offset 1.3
add_pdn_connect -grid grid_bank -layers {M4 M5}
add_pdn_connect -grid grid_bank -layers {M5 M6}
add_pdn_connect -grid grid_bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid grid_bank -layers {M7 M8}
