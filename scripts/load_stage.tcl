# A saved layout stage timed at the slow corner with the parasitics that the flow has at that stage:
# placement or global-route estimates, or a SPEF extracted from the routed design

set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach view {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$view.lib
}
read_db $::env(LAYOUT_RESULTS)/$stage.odb

# Ideal clocks before the tree, propagated after it
set clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(RC_FILE)

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(SPEF)
  }
  default {
    utl::error CHK 20 "Unknown parasitics '$parasitics'"
  }
}
