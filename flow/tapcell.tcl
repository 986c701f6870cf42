# Taps and end caps from the generated tap list

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Spare gates between the taps, fixed before global placement
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
