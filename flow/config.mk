# Layout settings of hosta_gpe, read by OpenROAD-flow-scripts
# PROJECT_DIR and the generated cell lists (don't-use, clock, tap, tie and fill) come from the Makefile.

export DESIGN_NAME = hosta_gpe
export DESIGN_NICKNAME = hosta_gpe
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/flow/synth/hosta_gpe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Libraries
# The first threshold gives the flops, clock buffers, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core holds cells and macros at 53% utilization, the die is a 2:1 rectangle with the same margin on every side.
# CELL_AREA_UM2 is the standard-cell area with scan flops, measured from the synthesized netlist at RTL freeze
# (11,282 um2, run R2), so the outline stays fixed: core 271.08 x 133.38 um, die 275.40 x 137.70 um.
export CORE_UTILIZATION_TARGET = 53
export CELL_AREA_UM2 = 11282
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER = $(FLOW_SCRIPTS)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE_UM = 25
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/write_def.tcl

# Wire parasitics for estimates, with the clock on M5 and resistance on the power-only layers
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Routing layers
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 8
# The setup margin at placement is the slack lost from placement to the clock tree: 24 ps on the first routed
# build (clk_core from +4.1 ps placed to -20.0 ps on the built tree before its repair).
export PLACE_SETUP_MARGIN_PS = 24
export TNS_END_PERCENT = 100

# Clock tree
# The SRAM clock pins come off the tree before it is built and go on the register tree after it. The repair after
# the tree runs in cts.tcl, once the constraints have been read again for the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The setup margin after the tree is the slack lost from the tree to global routing: 5 ps on the first routed build
# (+15.5 ps to +10.8 ps). Global routing needs none, since detailed routing and extraction gained 5 ps there.
export SETUP_SLACK_MARGIN = 5
# Hold repair aims 10 ps past the hold check, since the fast corner's hold slack fell by up to 6 ps from global
# routing to sign-off on the first routed builds.
export HOLD_SLACK_MARGIN = 10

# Routing and fill
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/fill.tcl

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
