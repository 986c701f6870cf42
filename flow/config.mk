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
# The die is a 2:1 rectangle of at most 32,000 um2, with the same margin on every side. The flow sizes the core from
# the cell area and a utilization target, so the target is the one that gives the largest die under that area
# (specification, Floorplan). CELL_AREA_UM2 is the standard-cell area with scan flops, measured from the synthesized
# netlist at RTL freeze (11,282 um2, run R2). With 7,865 um2 of macros, 63.2% gives a core of 248.40 x 122.04 um and
# a die of 252.72 x 126.36 um (31,934 um2).
export CORE_UTILIZATION_TARGET = 63.2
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
# The tap script also fixes the spare gates (flow/spare_cells.tcl) in the rows.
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
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 8
# Setup and hold margins, each the largest slack loss measured for its step over the routed runs of this flow (R26
# on), rounded up to a whole ps, and none where every run gained (derivation in the specification, Stage margins).
# The scan stitching by gate and the SRAM clocks of release 3.3 changed what the tree and the repairs do, so the
# losses of earlier releases no longer apply. Placement to the built tree lost 25.1 ps (R26) and 28.5 ps (R27).
export PLACE_SETUP_MARGIN_PS = 29
export TNS_END_PERCENT = 100

# Clock tree
# Each SRAM's clock pins get a buffer at the macro before the tree is built (flow/cts_pre.tcl). The repair after the
# tree runs in cts.tcl, once the constraints have been read again for the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder bounds its skew only when asked. With 116 gated subtrees its own figure reached 23.7 ps in R26,
# and the sign-off's clock skew read 27.9 ps; release 3.0's single tree gave 21.6 ps.
export CTS_MAX_SKEW_PS = 16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW_PS)
# The tree to global routing lost 2.5 ps (R26) and 3.7 ps (R27).
export SETUP_SLACK_MARGIN = 4
# Global routing to the extracted design gained 2.8 ps (R26) and 6.7 ps (R27), so repair at global route aims at
# 0 ps (flow/grt_pre.tcl).
export GRT_SETUP_MARGIN_PS = 0
# Hold at the fast corner fell from the global-route estimate to sign-off by 0.7 ps (R26) and 0.2 ps (R27).
export HOLD_SLACK_MARGIN = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
