# Build of hosta_gpe: synthesis, floorplan, placement, clock tree, routing, GDS, hand-off views and sign-off.
# The tool commands are in tools/flow.mk.

TOP := hosta_gpe
FLOW_DIR := build/flow
TECH_DIR := $(FLOW_DIR)/tech
SYNTH_DIR := $(FLOW_DIR)/synth
STAMPS := $(FLOW_DIR)/stamps

include tools/flow.mk

# Sources
# design.json names the RTL; RTL_FILES and PARAMETERS on the command line take its place.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
PARAMETERS ?= LANES=1

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route final views update-views signoff check-floorplan clean FORCE
all: place

# A stage runs again when the hash of its inputs changes, whatever their dates say.
# $(1) input files, $(2) settings
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(1) > /dev/null
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Technology set-up
$(STAMPS)/tech: FORCE
	$(call content_stamp,flow/tech_setup.py,LVT RVT SLVT)
$(TECH_DIR)/dont_use.txt: $(STAMPS)/tech
	python3 flow/tech_setup.py --platform $(PLATFORM_DIR) --vt LVT RVT SLVT --out $(TECH_DIR)

# Committed copies of the cell lists, which sign-off compares with the ones just generated
.PHONY: update-cells
update-cells: $(TECH_DIR)/dont_use.txt
	mkdir -p flow/cells
	cp $(TECH_DIR)/*.txt flow/cells/

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(STAMPS)/synth: FORCE $(TECH_DIR)/dont_use.txt
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call content_stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk $(TECH_DIR)/dont_use_synthesis.txt,$(PARAMETERS) $(SYNTH_VT))
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth $(TECH_DIR)/dont_use.txt
	$(call run_synthesis,$(CURDIR)/$(SYNTH_DIR),$(abspath $(RTL_FILES)),$(PARAMETERS),$(CURDIR)/constraints/func.sdc)
	grep -cE "DFFHQN|SDFH" $@ | sed 's/^/flops: /'

# Floorplan: die, pins, macros, scan flops, taps, spare gates and power grid
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
FLOORPLAN_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/rc_table.tcl flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/spare_cells.tcl flow/pdn.tcl flow/write_def.tcl
$(STAMPS)/floorplan: FORCE $(SYNTH_DIR)/$(TOP).v
	$(call content_stamp,$(SYNTH_DIR)/$(TOP).v constraints/func.sdc $(FLOORPLAN_SCRIPTS) $(TECH_DIR)/dont_use.txt,)
$(LAYOUT_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan
	$(call no_unmatched_constraints,$(LAYOUT_LOGS)/1_synth.log $(LAYOUT_LOGS)/2_1_floorplan.log)

# Placement: timing-driven global placement, scan stitching, repair, detailed placement and timing repair
place: $(LAYOUT_RESULTS)/3_place.odb
PLACE_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/rc_table.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  flow/port_buffers.tcl flow/place_repair.tcl \
  flow/write_def.tcl
$(STAMPS)/place: FORCE $(LAYOUT_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS),)
$(LAYOUT_RESULTS)/3_place.odb: $(STAMPS)/place
	$(LAYOUT) do-place

# Clock tree: SRAM clocks on the register tree, constraints read again, setup and hold repair in both corners
cts: $(LAYOUT_RESULTS)/4_cts.odb
CTS_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/rc_table.tcl flow/cts_pre.tcl flow/cts.tcl flow/stage_report.tcl constraints/func.sdc
$(STAMPS)/cts: FORCE $(LAYOUT_RESULTS)/3_place.odb
	$(call content_stamp,$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc $(CTS_SCRIPTS),)
$(LAYOUT_RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(LAYOUT) do-cts

# Global route with repair, then detailed route and filler cells
route: $(LAYOUT_RESULTS)/5_route.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
ROUTE_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/rc_table.tcl flow/grt_pre.tcl flow/route.tcl flow/stage_report.tcl
$(STAMPS)/grt: FORCE $(LAYOUT_RESULTS)/4_cts.odb
	$(call content_stamp,$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS),)
$(LAYOUT_RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(LAYOUT) do-5_1_grt
$(STAMPS)/route: FORCE $(LAYOUT_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.sdc flow/config.mk $(TECH_DIR)/fill_cells.txt,)
$(LAYOUT_RESULTS)/5_route.odb: $(STAMPS)/route
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final of this checkout's own flow: extraction, reports and GDS
# Release 3.5 is not laid out anew: its layout is the ECO below on release 3.4's routed database.
FINAL_DIR := $(FLOW_DIR)/final
.PHONY: flow-final
flow-final: $(FINAL_DIR)/$(TOP).gds
$(STAMPS)/final: FORCE $(LAYOUT_RESULTS)/5_route.odb
	$(call content_stamp,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc flow/config.mk flow/layer_rc.tcl flow/rc_table.tcl flow/final.tcl flow/stage_report.tcl,)
$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/final
	$(LAYOUT) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP).sdc
	cp $(LAYOUT_RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# Release 3.4, the frozen base
# Its layout is rebuilt from its own commit, in a tree of its own with its own build folder, and must come out byte
# for byte as signed off (run R38). That commit's make final rebuilds release 3.3 from its own commit in turn and
# applies release 3.4's change list (eco/far_one_point.txt), so the sub-make is given this repository's git folder.
# It gets none of this make's command-line variables.
BASE_COMMIT := 12eb561
BASE_NAME := release 3.4
BASE_DEF_SHA256 := 2e008e698e8c96827efe637f1bd74c0830b1ee7c9760e69714d6e4a6543e8dbd
BASE_DIR := build/release_3.4
BASE_RESULTS := $(BASE_DIR)/$(FLOW_DIR)/results/asap7/$(TOP)/eco
BASE_FINAL := $(BASE_DIR)/build/eco/final
BASE_DEF := $(BASE_FINAL)/$(TOP).def
.PHONY: base-final
base-final:
	mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= MAKEOVERRIDES= \
	  $(MAKE) --no-print-directory -C $(BASE_DIR) final THREADS=$(THREADS)
	@echo "$(BASE_DEF_SHA256)  $(BASE_DEF)" | sha256sum --check --quiet - \
	  || { echo "the rebuilt $(BASE_NAME) layout differs from $(BASE_NAME): $(BASE_DEF)"; exit 1; }
	@echo "$(BASE_NAME) rebuilt: $(BASE_DEF) has sha256 $(BASE_DEF_SHA256)"

# Release 3.5: a metal-only change on the routed 3.4 database (doc/flow.rst, ECO on the routed database)
# The change list goes onto unused spares and existing gates, and only the touched nets are routed again. The earlier
# stages of 3.3, which 3.4 kept, are hard-linked beside the ECO database, so that the routed checks read it as they
# read the base one.
# Its final database, DEF and GDS go to build/eco, which the views and sign-off read.
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/eco
ECO_LAYOUT = $(LAYOUT) FLOW_VARIANT=eco
ECO_DIR := build/eco
ECO_GATES ?= eco/counts_renamed.txt
ECO_LINKED := 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc scan_chains.txt
.PHONY: eco-start eco eco-final final
eco-start: $(ECO_RESULTS)/6_0_start.odb
$(STAMPS)/eco_start: FORCE base-final
	$(call content_stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_DEF),)
$(ECO_RESULTS)/6_0_start.odb: $(STAMPS)/eco_start
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	for stage in $(ECO_LINKED); do ln -f $(BASE_RESULTS)/$$stage $(ECO_RESULTS)/$$stage; done
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(BASE_RESULTS)/6_final.odb $@

eco: $(ECO_RESULTS)/6_1_eco.odb
$(STAMPS)/eco: FORCE $(ECO_RESULTS)/6_0_start.odb $(TECH_DIR)/dont_use.txt
	@test -f "$(ECO_GATES)" || { echo "ECO_GATES must name a change list"; exit 1; }
	$(call content_stamp,$(ECO_RESULTS)/6_0_start.odb $(ECO_GATES) flow/eco.tcl flow/config.mk,)
$(ECO_RESULTS)/6_1_eco.odb: $(STAMPS)/eco
	$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco ECO_CHANGES=$(abspath $(ECO_GATES))
	test -f $@

final eco-final: $(ECO_DIR)/final/$(TOP).gds
$(STAMPS)/eco_final: FORCE $(ECO_RESULTS)/6_1_eco.odb
	$(call content_stamp,$(ECO_RESULTS)/6_1_eco.odb flow/eco_final.tcl,)
$(ECO_DIR)/final/$(TOP).gds: $(STAMPS)/eco_final
	$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final
	$(ECO_LAYOUT) do-gds
	mkdir -p $(ECO_DIR)/final $(ECO_DIR)/constraints
	ln -sfn $(abspath $(ECO_RESULTS)) $(ECO_DIR)/results
	cp constraints/func.sdc constraints/shift.sdc $(ECO_DIR)/constraints/
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final/$(TOP).v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/final/$(TOP).sdc
	cp $(ECO_RESULTS)/6_final.gds $@

# Hand-off views of the routed block, built from the layout that VIEWS_FROM names, laid out as results/ (6_final.odb),
# final/ (DEF and GDS) and constraints/. That is release 3.5's ECO layout unless the command line names another.
# The LEF and both timing models are committed in views/ (make update-views copies them there).
VIEWS_DIR ?= build/views
VIEWS_FROM ?= $(ECO_DIR)
VIEWS_RESULTS = $(if $(VIEWS_FROM),$(VIEWS_FROM)/results,$(LAYOUT_RESULTS))
VIEWS_FINAL = $(if $(VIEWS_FROM),$(VIEWS_FROM)/final,$(FINAL_DIR))
VIEWS_SDC = $(if $(VIEWS_FROM),$(VIEWS_FROM)/constraints,constraints)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW = $(VIEWS_DIR)/$(TOP)
VIEWS_ODB = $(abspath $(VIEWS_RESULTS)/6_final.odb)
VIEWS_DEF = $(abspath $(VIEWS_FINAL)/$(TOP).def)
views: $(VIEW).gds $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW).v $(VIEW)_physical.v \
  $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEWS_WORK)/read_back.txt

# The views are built again when the routed database, its GDS or the constraints change
$(VIEWS_DIR)/views.stamp: FORCE $(VIEWS_FINAL)/$(TOP).gds
	$(call content_stamp,$(VIEWS_RESULTS)/6_final.odb $(VIEWS_FINAL)/$(TOP).def $(VIEWS_FINAL)/$(TOP).gds \
	  $(VIEWS_SDC)/func.sdc $(VIEWS_SDC)/shift.sdc,)
	@mkdir -p $(VIEWS_WORK)

# GDS as sign-off reads it
$(VIEW).gds: $(VIEWS_DIR)/views.stamp
	cp $(VIEWS_FINAL)/$(TOP).gds $@

# LEF abstract and netlists, with and without taps, fill and decaps
$(VIEW).lef: $(VIEWS_DIR)/views.stamp scripts/views/lef.tcl
	$(call run_check_script,scripts/views/lef.tcl,$(VIEWS_WORK)/lef.log,ROUTED_ODB=$(VIEWS_ODB) LEF_OUT=$(abspath $@))
$(VIEW).v $(VIEW)_physical.v &: $(VIEWS_DIR)/views.stamp scripts/views/netlist.tcl
	$(call run_check_script,scripts/views/netlist.tcl,$(VIEWS_WORK)/netlist.log,\
	  ROUTED_ODB=$(VIEWS_ODB) NETLIST_OUT=$(abspath $(VIEW).v) PHYSICAL_NETLIST_OUT=$(abspath $(VIEW)_physical.v))

# Parasitics of each corner, extracted as sign-off extracts them
$(VIEW)_%.spef: $(VIEWS_DIR)/views.stamp scripts/views/spef.tcl
	$(call run_openroad_script,scripts/views/spef.tcl,$(VIEWS_WORK)/spef_$*.log,\
	  ROUTED_DEF=$(VIEWS_DEF) CORNER=$* SPEF_OUT=$(abspath $@))
	grep -q "RCX-0045" $(VIEWS_WORK)/spef_$*.log || { echo "no extraction in $(VIEWS_WORK)/spef_$*.log"; exit 1; }

# Timing model of each corner, from the functional constraints without input drivers
$(VIEWS_WORK)/func_no_drivers.sdc: $(VIEWS_DIR)/views.stamp
	grep -v '^[[:space:]]*set_driving_cell' $(VIEWS_SDC)/func.sdc > $@
$(VIEW)_%.lib: $(VIEW)_%.spef $(VIEWS_WORK)/func_no_drivers.sdc scripts/views/liberty.tcl
	$(call run_check_script,scripts/views/liberty.tcl,$(VIEWS_WORK)/liberty_$*.log,\
	  ROUTED_ODB=$(VIEWS_ODB) CORNER=$* SPEF=$(abspath $<) SDC=$(abspath $(VIEWS_WORK)/func_no_drivers.sdc) \
	  LIBERTY_OUT=$(abspath $@))

# Stand-alone constraints of each mode
$(VIEW)_%.sdc: $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEWS_SDC)/%.sdc scripts/views/sdc.tcl
	$(call run_openroad_script,scripts/views/sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,\
	  ROUTED_DEF=$(VIEWS_DEF) SPEF_SLOW=$(abspath $(VIEW)_slow.spef) SPEF_FAST=$(abspath $(VIEW)_fast.spef) \
	  SDC=$(abspath $(VIEWS_SDC)/$*.sdc) SDC_OUT=$(abspath $@))

# The LEF and both models read back, against the routed block's own timing
$(VIEWS_WORK)/read_back.txt: $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib scripts/views/read_back.tcl
	$(call run_openroad_script,scripts/views/read_back.tcl,$(VIEWS_WORK)/read_back.log,\
	  VIEW_LEF=$(abspath $(VIEW).lef) VIEW_LIB_SLOW=$(abspath $(VIEW)_slow.lib) VIEW_LIB_FAST=$(abspath $(VIEW)_fast.lib) \
	  ROUTED_DEF=$(VIEWS_DEF) SPEF_SLOW=$(abspath $(VIEW)_slow.spef) SPEF_FAST=$(abspath $(VIEW)_fast.spef) \
	  SDC=$(abspath $(VIEWS_WORK)/func_no_drivers.sdc) OUT_DIR=$(abspath $(VIEWS_WORK)))
	cat $@

# Committed copies of the LEF and timing models
update-views: $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib
	mkdir -p views
	cp $^ views/

# Drop-in check of the built LEF against release 3.0's abstract: outline, pin names, layers and every pin's shapes,
# then the whole file byte for byte
# It reads the LEF as it stands and never builds it, so that a copy of the project without the layout can run it.
.PHONY: check-lef
# Releases 3.1 to 3.4 kept release 3.0's abstract byte for byte, and a metal-only release must keep it so.
check-lef:
	python3 scripts/check_lef_pins.py --positions $(VIEW).lef views/release_3.0/hosta_gpe.lef
	@cmp $(VIEW).lef views/release_3.0/hosta_gpe.lef && echo "PASS: $(VIEW).lef is byte-identical to releases 3.0 to 3.4" \
	  || { echo "FAIL: $(VIEW).lef differs from the abstract of releases 3.0 to 3.4"; exit 1; }

# Ports cycle for cycle against release 3.4: the release's testbench, cases and runs, on the release's RTL and on
# the current one, each with a port trace and a classifier trace bound into the design. Both follow release 3.4's
# classifier rule, which the script works out again from the cells that the classifier read, so nothing may differ.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := 12eb561
LOCKSTEP_RELEASE_NAME := release 3.4
LOCKSTEP_TRACE := tests/lockstep/hosta_gpe_port_trace.sv tests/lockstep/gpe_freespace_trace.sv
LOCKSTEP_JOBS ?= 4
RELEASE_DIR := $(LOCKSTEP_DIR)/release
RELEASE_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(RELEASE_DIR)/design.json"))["bench"]["top"])')
.PHONY: lockstep lockstep-release

# The release's files come first, so that the bench's top is read from its own design.json
lockstep-release:
	rm -rf $(LOCKSTEP_DIR) && mkdir -p $(RELEASE_DIR) $(LOCKSTEP_DIR)/reference $(LOCKSTEP_DIR)/current
	git archive $(LOCKSTEP_RELEASE) rtl tb tests/cases design.json signoff/hosta_gpe.toml | tar -x -C $(RELEASE_DIR)

lockstep: lockstep-release
	python3 scripts/lockstep.py sources --design $(RELEASE_DIR)/design.json --root $(RELEASE_DIR) \
	  --config $(RELEASE_DIR)/signoff/hosta_gpe.toml --bench-design $(RELEASE_DIR)/design.json \
	  --bench-root $(RELEASE_DIR) --out $(LOCKSTEP_DIR)/reference/sources.f $(LOCKSTEP_TRACE)
	python3 scripts/lockstep.py sources --design design.json --bench-design $(RELEASE_DIR)/design.json \
	  --bench-root $(RELEASE_DIR) --out $(LOCKSTEP_DIR)/current/sources.f $(LOCKSTEP_TRACE)
	$(call build_bench,$(LOCKSTEP_DIR)/reference/obj,$(RELEASE_BENCH_TOP),$(LOCKSTEP_DIR)/reference/sources.f,\
	  $(LOCKSTEP_DIR)/reference/build.log)
	$(call build_bench,$(LOCKSTEP_DIR)/current/obj,$(RELEASE_BENCH_TOP),$(LOCKSTEP_DIR)/current/sources.f,\
	  $(LOCKSTEP_DIR)/current/build.log)
	python3 scripts/lockstep.py run --reference $(LOCKSTEP_DIR)/reference/obj/bench \
	  --current $(LOCKSTEP_DIR)/current/obj/bench --reference-name "$(LOCKSTEP_RELEASE_NAME) ($(LOCKSTEP_RELEASE))" \
	  --current-name "this checkout" --design $(RELEASE_DIR)/design.json --config $(RELEASE_DIR)/signoff/hosta_gpe.toml \
	  --cases $(RELEASE_DIR) --jobs $(LOCKSTEP_JOBS) --out $(LOCKSTEP_DIR)/runs

# Whole sign-off run on the routed layout and its GDS
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
# The project's own checks follow: the floorplan check of the placement that the ECO keeps, the pin check of the
# LEF, the four-state reset check, the lockstep of the ports against release 3.4, and the routed checks of the ECO
# layout (scan shift, SLVT share, stage margins, RC correlation, clock report, worst paths, clock gates, hold buffers)
# with its timing on our own extraction. A failing step does not stop the others.
signoff: final views synth
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/3_place.odb check-floorplan LAYOUT_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory check-lef || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

# Routed checks of the ECO layout, and its timing on our own extraction, which the ECO is closed on
.PHONY: checks-eco
checks-eco: final
	$(MAKE) --no-print-directory rc-extract checks-routed check-timing LAYOUT_RESULTS=$(ECO_RESULTS)

# What the ECO changed against release 3.4: nets whose wiring differs in the DEF, and a geometric XOR of the two GDS
# files, each with the DRC windows that it touches. The XOR takes about 12 minutes on one thread.
ECO_DIFF_DIR := $(ECO_DIR)/diff
.PHONY: eco-diff
eco-diff: eco-final
	rm -rf $(ECO_DIFF_DIR) && mkdir -p $(ECO_DIFF_DIR)
	python3 scripts/route_diff.py $(BASE_DEF) $(ECO_DIR)/final/$(TOP).def | tee $(ECO_DIFF_DIR)/route_diff.txt
	strmxor -n $(THREADS) $(BASE_FINAL)/$(TOP).gds $(ECO_DIR)/final/$(TOP).gds $(ECO_DIFF_DIR)/xor.gds \
	  > $(ECO_DIFF_DIR)/xor.log 2>&1; test $$? -le 1 || { tail -5 $(ECO_DIFF_DIR)/xor.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/xor_windows.py $(ECO_DIFF_DIR)/xor.gds $(ECO_DIFF_DIR)/xor.log | tee $(ECO_DIFF_DIR)/xor_windows.txt

# Timing of the ECO layout alone, with each endpoint of the paths that the change list touches and the worst paths
# through each input of its gates that a net of the design drives
TIMING_ENDPOINTS ?= u_pstore.prev_known*/D u_pstore.u_gate_frame.u_cell/ENA
TIMING_THROUGH ?= $(shell awk -f scripts/eco_inputs.awk $(ECO_RESULTS)/eco_map.txt $(ECO_GATES) 2>/dev/null)
.PHONY: eco-timing
eco-timing: eco-final
	$(MAKE) --no-print-directory rc-extract check-timing LAYOUT_RESULTS=$(ECO_RESULTS)

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	$(call run_layout_script,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

# Faults of the sign-off run: a script from tests/faults edits a saved stage in place
.PHONY: fault-edit
fault-edit:
	test -f "$(FAULT_SCRIPT)" || { echo "no fault script '$(FAULT_SCRIPT)'"; exit 1; }
	$(call run_layout_script,$(FAULT_SCRIPT),$(FLOW_DIR)/fault_edit.log)
	tail -1 $(FLOW_DIR)/fault_edit.log

clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/final $(SYNTH_DIR) $(STAMPS)

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(FLOW_DIR)/equiv
.PHONY: equiv
equiv: $(LAYOUT_RESULTS)/3_place.odb
	$(call run_equivalence,$(EQUIV_DIR),$(abspath $(RTL_FILES)),$(PARAMETERS))
include ci.mk
include tools/checks.mk

# Pictures of the ECO layout with the nets it routed again: the block, and the rows where they lie
ECO_PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/final/$(TOP).def ECO_MAP=$(ECO_RESULTS)/eco_map.txt \
  PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: eco-picture
eco-picture: eco-final
	$(ECO_PICTURE) PICTURE=$(CURDIR)/$(ECO_DIR)/eco_block.png \
	  $(OPENROAD) -exit -no_init scripts/eco_picture.tcl > $(ECO_DIR)/eco_block.log 2>&1
	$(ECO_PICTURE) PICTURE=$(CURDIR)/$(ECO_DIR)/eco_rows.png ZOOM="110 40 175 115" \
	  $(OPENROAD) -exit -no_init scripts/eco_picture.tcl > $(ECO_DIR)/eco_rows.log 2>&1

# Picture of the routed layout for runs/ and the README
.PHONY: picture
picture: $(ECO_DIR)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/final/$(TOP).def PICTURE=$(CURDIR)/$(ECO_DIR)/route.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	ls -la $(ECO_DIR)/route.png

# Picture of the clock tree's wiring, with the clock gates and the SRAM clock buffers highlighted
.PHONY: clock-picture
clock-picture: $(ECO_DIR)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/final/$(TOP).def PICTURE=$(CURDIR)/$(ECO_DIR)/clock_tree.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/clock_tree_picture.tcl > $(ECO_DIR)/clock_picture.log 2>&1
	ls -la $(ECO_DIR)/clock_tree.png

# Routing congestion map of a saved layout stage for runs/
# The stage is not a prerequisite, so that drawing the map never rebuilds the layout.
CONGESTION_DIR := $(CHECKS_DIR)/congestion
CONGESTION_STAGE ?= 5_1_grt
.PHONY: congestion-picture
congestion-picture:
	test -f $(LAYOUT_RESULTS)/$(CONGESTION_STAGE).odb || { echo "no layout stage $(CONGESTION_STAGE)"; exit 1; }
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	$(call run_check_script,scripts/stage_def.tcl,$(CONGESTION_DIR)/def.log,\
	  STAGE=$(CONGESTION_STAGE) DEF_OUT=$(CURDIR)/$(CONGESTION_DIR)/$(CONGESTION_STAGE).def)
	$(call run_openroad_script,scripts/congestion_picture.tcl,$(CONGESTION_DIR)/congestion.log,\
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CURDIR)/$(CONGESTION_DIR)/$(CONGESTION_STAGE).def \
	  OUT_DIR=$(CURDIR)/$(CONGESTION_DIR))
	test -s $(CONGESTION_DIR)/congestion.png || { echo "no picture in $(CONGESTION_DIR)"; exit 1; }
	cat $(CONGESTION_DIR)/congestion.txt

# DRC windows that sign-off runs drew, read back from the clips that each run left in its drc folder
# DRC_RUNS lists the runs' output folders in draw order. The routed DEF tells SRAM windows from standard-cell ones.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_RUNS ?= $(SIGNOFF_OUT)
DRC_DEF ?= $(ECO_DIR)/final/$(TOP).def
DRC_WINDOWS_CSV ?= $(CHECKS_DIR)/drc_windows.csv
.PHONY: drc-windows drc-windows-trial
drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(DRC_DEF) --lef-dir $(PLATFORM_DIR)/lef --csv $(DRC_WINDOWS_CSV) \
	  $(DRC_RUNS)

# The window reader on a synthetic draw, for the sign-off's faults
DRC_TRIAL := $(CHECKS_DIR)/drc_trial
drc-windows-trial:
	rm -rf $(DRC_TRIAL)
	$(KLAYOUT_PYTHON) tests/faults/drc_draw.py $(DRC_TRIAL)/draw
	$(MAKE) --no-print-directory drc-windows DRC_RUNS=$(DRC_TRIAL)/draw DRC_WINDOWS_CSV=$(DRC_TRIAL)/windows.csv
