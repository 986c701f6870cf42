# Checks of the layout that sign-off does not make, included after flow.mk and sim.mk

CHECKS_DIR := build/checks
OPENROAD ?= openroad
STDCELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# The routed design is the final database. Stage timing takes the RC values that the flow sources (FLOW_RC), and
# rc-fit writes the fitted table to RC_TABLE, which check-rc reads.
ROUTED_STAGE ?= 6_final
FLOW_RC ?= $(CURDIR)/flow/layer_rc.tcl
RC_TABLE ?= flow/rc_table.tcl

# $(1) script, $(2) log, $(3) environment
define run_check_script
	$(3) PROJECT_DIR=$(CURDIR) LAYOUT_RESULTS=$(CURDIR)/$(LAYOUT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

# A script in OpenROAD itself, which reads a saved layout as DEF: $(1) script, $(2) log, $(3) environment
define run_openroad_script
	$(3) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

# Scan shift through all chains of a stage's netlist, with the kit's cell models where they lie. $(1) stage
define run_scan_shift
	rm -rf $(CHECKS_DIR)/scan_$(1) && mkdir -p $(CHECKS_DIR)/scan_$(1)
	$(call run_check_script,scripts/stage_netlist.tcl,$(CHECKS_DIR)/scan_$(1)/netlist.log,\
	  STAGE=$(1) NETLIST_OUT=$(CURDIR)/$(CHECKS_DIR)/scan_$(1)/netlist.v)
	python3 scripts/vt_cell_models.py --models $(STDCELL_MODEL_DIR) --netlist $(CHECKS_DIR)/scan_$(1)/netlist.v \
	  --out $(CHECKS_DIR)/scan_$(1)/vt_cells.v
	$(POPPY) sim $(wildcard $(STDCELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CHECKS_DIR)/scan_$(1)/vt_cells.v \
	  rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v $(CHECKS_DIR)/scan_$(1)/netlist.v \
	  tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --seed 1 --threads $(THREADS) \
	  +chains=$(LAYOUT_RESULTS)/scan_chains.txt > $(CHECKS_DIR)/scan_$(1)/sim.log 2>&1 \
	  || { grep -E "ERROR|FATAL|error" $(CHECKS_DIR)/scan_$(1)/sim.log | head -20; exit 1; }
	grep -E "^chain|^scan shift" $(CHECKS_DIR)/scan_$(1)/sim.log
endef

# Setup slack of every endpoint of a stage. $(1) stage, $(2) parasitics, $(3) RC file, $(4) output
define endpoint_slack
	@mkdir -p $(dir $(4))
	$(call run_check_script,scripts/endpoint_slack.tcl,$(4:.txt=.log),\
	  STAGE=$(1) PARASITICS=$(2) RC_FILE=$(3) SPEF=$(CURDIR)/$(ROUTED_SPEF) SLACK_OUT=$(4))
endef

.PHONY: check-scan-place check-scan-routed check-slvt-place check-slvt check-margins rc-extract rc-fit check-rc \
  check-clocks check-paths check-timing checks-routed check-gates check-hold-buffers check-sram-paths

# Scan shift
check-scan-place:
	$(call run_scan_shift,3_place)
check-scan-routed:
	$(call run_scan_shift,$(ROUTED_STAGE))

# SLVT share at placement, clock tree and route
SLVT_STAGES := 3_place 4_cts $(ROUTED_STAGE)
check-slvt-place:
	@mkdir -p $(CHECKS_DIR)
	$(call run_check_script,scripts/slvt_share.tcl,$(CHECKS_DIR)/slvt_3_place.log,STAGE=3_place)
	grep -E "^(ok|FAIL):" $(CHECKS_DIR)/slvt_3_place.log
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for stage in $(SLVT_STAGES); do \
	  STAGE=$$stage LAYOUT_RESULTS=$(CURDIR)/$(LAYOUT_RESULTS) $(LAYPNR) -exit -no_init -threads $(THREADS) \
	    scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt_$$stage.log 2>&1 || status=1; \
	  grep -hE "^(ok|FAIL):|ERROR" $(CHECKS_DIR)/slvt_$$stage.log || { echo "FAIL: $$stage: no result"; status=1; }; \
	done; exit $$status

# OpenRCX extraction of the routed design, which the laypnr database reaches as DEF
# The wire list comes with it, and a copy of the build that lacks either makes both again.
ROUTED_SPEF := $(CHECKS_DIR)/rc/routed.spef
ROUTED_WIRES := $(CHECKS_DIR)/rc/wires.txt
rc-extract: $(ROUTED_SPEF) $(ROUTED_WIRES)
$(ROUTED_SPEF) $(ROUTED_WIRES) &: $(LAYOUT_RESULTS)/$(ROUTED_STAGE).odb scripts/stage_def.tcl scripts/rc_extract.tcl
	rm -rf $(CHECKS_DIR)/rc && mkdir -p $(CHECKS_DIR)/rc
	$(call run_check_script,scripts/stage_def.tcl,$(CHECKS_DIR)/rc/def.log,\
	  STAGE=$(ROUTED_STAGE) DEF_OUT=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def)
	PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DEF=$(CHECKS_DIR)/rc/routed.def OUT_DIR=$(CHECKS_DIR)/rc \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/rc_extract.tcl > $(CHECKS_DIR)/rc/extract.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/rc/extract.log; exit 1; }
	grep -q "RCX-0045" $(CHECKS_DIR)/rc/extract.log || { echo "no extraction in $(CHECKS_DIR)/rc/extract.log"; exit 1; }

# Setup slack lost from placement to clock tree, clock tree to global route, and global route to the routed design
check-margins: $(ROUTED_SPEF)
	$(call endpoint_slack,3_place,placement,$(FLOW_RC),$(CHECKS_DIR)/margins/3_place.txt)
	$(call endpoint_slack,4_cts,placement,$(FLOW_RC),$(CHECKS_DIR)/margins/4_cts.txt)
	$(call endpoint_slack,5_1_grt,global_routing,$(FLOW_RC),$(CHECKS_DIR)/margins/5_1_grt.txt)
	$(call endpoint_slack,$(ROUTED_STAGE),extracted,$(FLOW_RC),$(CHECKS_DIR)/margins/$(ROUTED_STAGE).txt)
	python3 scripts/stage_margins.py $(foreach stage,3_place 4_cts 5_1_grt $(ROUTED_STAGE),\
	  $(stage)=$(CHECKS_DIR)/margins/$(stage).txt) --out $(CHECKS_DIR)/margins/margins.txt

# Per-layer RC fitted to OpenRCX, written to RC_TABLE
rc-fit: $(ROUTED_SPEF)
	python3 scripts/rc_fit.py --spef $(ROUTED_SPEF) --wires $(CHECKS_DIR)/rc/wires.txt \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --out $(RC_TABLE)

# Global-route estimates with the fitted table against OpenRCX at the routed design's 1,000 worst setup endpoints
check-rc: $(ROUTED_SPEF)
	test -f $(RC_TABLE) || { echo "no RC table $(RC_TABLE): run make rc-fit"; exit 1; }
	$(call endpoint_slack,5_1_grt,global_routing,$(abspath $(RC_TABLE)),$(CHECKS_DIR)/rc/estimated.txt)
	$(call endpoint_slack,$(ROUTED_STAGE),extracted,$(FLOW_RC),$(CHECKS_DIR)/rc/extracted.txt)
	python3 scripts/rc_correlation.py --estimated $(CHECKS_DIR)/rc/estimated.txt \
	  --extracted $(CHECKS_DIR)/rc/extracted.txt --out $(CHECKS_DIR)/rc/correlation.txt

# Insertion delay and skew per clock after the clock tree and after routing
check-clocks: $(ROUTED_SPEF)
	$(call run_check_script,scripts/clock_report.tcl,$(CHECKS_DIR)/clocks_4_cts.log,\
	  STAGE=4_cts PARASITICS=placement RC_FILE=$(FLOW_RC) CLOCK_OUT=$(CHECKS_DIR)/clocks_4_cts.txt)
	$(call run_check_script,scripts/clock_report.tcl,$(CHECKS_DIR)/clocks_routed.log,\
	  STAGE=$(ROUTED_STAGE) PARASITICS=extracted RC_FILE=$(FLOW_RC) SPEF=$(CURDIR)/$(ROUTED_SPEF) \
	  CLOCK_OUT=$(CHECKS_DIR)/clocks_routed.txt)
	cat $(CHECKS_DIR)/clocks_4_cts.txt $(CHECKS_DIR)/clocks_routed.txt

# Five worst setup paths at the slow corner and hold paths at the fast one, on the sign-off run's parasitics.
# OpenROAD's own timer, as for check-timing: the layout tool's timer reads a few ps low against sign-off.
SIGNOFF_PARASITICS ?= build/signoff/hosta_gpe/parasitics
check-paths: $(ROUTED_SPEF)
	@mkdir -p $(CHECKS_DIR)/paths
	$(call run_openroad_script,scripts/worst_paths.tcl,$(CHECKS_DIR)/paths/setup_SS.log,\
	  CORNER=SS CHECK=setup ROUTED_DEF=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def \
	  SPEF=$(abspath $(SIGNOFF_PARASITICS))/SS.spef PATHS_OUT=$(CURDIR)/$(CHECKS_DIR)/paths/setup_SS.txt)
	$(call run_openroad_script,scripts/worst_paths.tcl,$(CHECKS_DIR)/paths/hold_FF.log,\
	  CORNER=FF CHECK=hold ROUTED_DEF=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def \
	  SPEF=$(abspath $(SIGNOFF_PARASITICS))/FF.spef PATHS_OUT=$(CURDIR)/$(CHECKS_DIR)/paths/hold_FF.txt)
	cat $(CHECKS_DIR)/paths/setup_SS.txt $(CHECKS_DIR)/paths/hold_FF.txt

# Setup and hold of the routed design on our own extraction, in one openroad session a corner. SDC names the mode.
TIMING_SDC ?= $(CURDIR)/constraints/func.sdc
check-timing: $(ROUTED_SPEF)
	@mkdir -p $(CHECKS_DIR)/timing
	$(call run_openroad_script,scripts/routed_timing.tcl,$(CHECKS_DIR)/timing/SS.log,\
	  CORNER=SS SDC=$(TIMING_SDC) ROUTED_DEF=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def SPEF=$(CURDIR)/$(ROUTED_SPEF) \
	  OUT_DIR=$(CURDIR)/$(CHECKS_DIR)/timing ENDPOINTS='$(TIMING_ENDPOINTS)' THROUGH='$(TIMING_THROUGH)')
	$(call run_openroad_script,scripts/routed_timing.tcl,$(CHECKS_DIR)/timing/FF.log,\
	  CORNER=FF SDC=$(TIMING_SDC) ROUTED_DEF=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def SPEF=$(CURDIR)/$(ROUTED_SPEF) \
	  OUT_DIR=$(CURDIR)/$(CHECKS_DIR)/timing ENDPOINTS='$(TIMING_ENDPOINTS)' THROUGH='$(TIMING_THROUGH)')
	grep -h "^corner" $(CHECKS_DIR)/timing/SS.txt $(CHECKS_DIR)/timing/FF.txt

# Every check above on the routed design; -k runs the rest after a failure, and the status still fails
checks-routed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-scan-routed check-slvt check-margins check-rc check-clocks check-paths check-gates \
	  check-hold-buffers check-sram-paths

# Clock gates of the routed design against their registers, and gated against ungated insertion delay
check-gates: $(ROUTED_SPEF)
	$(call run_check_script,scripts/gate_report.tcl,$(CHECKS_DIR)/gates_routed.log,\
	  STAGE=$(ROUTED_STAGE) PARASITICS=extracted RC_FILE=$(FLOW_RC) SPEF=$(CURDIR)/$(ROUTED_SPEF) \
	  GATE_OUT=$(CHECKS_DIR)/gates_routed.txt)

# Hold buffers of the routed design by path class, scan hops by clock relation and the SRAM clock pins, in
# $(HOLD_DIR)/hold_buffers.txt. The count must stay below HOLD_BUFFER_LIMIT, release 3.0's count. The saved stages
# of the clock tree and global route tell when each buffer was inserted. They are tested, not prerequisites,
# because their rules would run the layout again.
HOLD_BUFFER_LIMIT ?= 1660
HOLD_DIR := $(CHECKS_DIR)/hold

# $(1) log, $(2) environment
define hold_buffer_step
	( $(call run_check_script,scripts/hold_buffers.tcl,$(HOLD_DIR)/$(1).log,$(2) OUT_DIR=$(CURDIR)/$(HOLD_DIR)) ) \
	  || { echo "FAIL: hold_buffers.tcl ended in an error, see $(HOLD_DIR)/$(1).log"; exit 1; }
endef

check-hold-buffers: $(ROUTED_SPEF)
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@for stage in 4_cts 5_1_grt; do test -f $(LAYOUT_RESULTS)/$$stage.odb \
	  || { echo "FAIL: no stage $(LAYOUT_RESULTS)/$$stage.odb"; exit 1; }; done
	$(call hold_buffer_step,4_cts,STAGE=4_cts)
	$(call hold_buffer_step,5_1_grt,STAGE=5_1_grt)
	$(call hold_buffer_step,SS,STAGE=$(ROUTED_STAGE) CORNER=SS SPEF=$(CURDIR)/$(ROUTED_SPEF))
	$(call hold_buffer_step,FF,STAGE=$(ROUTED_STAGE) CORNER=FF SPEF=$(CURDIR)/$(ROUTED_SPEF))
	python3 scripts/hold_buffers.py table $(HOLD_DIR) --stage $(ROUTED_STAGE) --earlier 4_cts 5_1_grt \
	  --spef $(ROUTED_SPEF) --out $(HOLD_DIR)/hold_buffers.txt
	python3 scripts/hold_buffers.py check $(HOLD_DIR)/hold_buffers.txt --limit $(HOLD_BUFFER_LIMIT)

# Slack into and out of the SRAMs by macro and pin class, setup and hold at SS and hold at FF, and the routed wire of
# each chain's scan inputs, in $(SRAM_DIR)/sram_paths.txt. OpenROAD's own timer reads the routed DEF and our own
# extraction, as for check-timing. Every slack must reach SRAM_SLACK_LIMIT_PS, the specification's bar of zero.
SRAM_SLACK_LIMIT_PS ?= 0
SRAM_DIR := $(CHECKS_DIR)/sram

# $(1) corner
define sram_path_step
	( $(call run_openroad_script,scripts/sram_paths.tcl,$(SRAM_DIR)/$(1).log,CORNER=$(1) \
	  ROUTED_DEF=$(CURDIR)/$(CHECKS_DIR)/rc/routed.def SPEF=$(CURDIR)/$(ROUTED_SPEF) \
	  WIRES=$(CURDIR)/$(CHECKS_DIR)/rc/wires.txt CHAINS=$(CURDIR)/$(LAYOUT_RESULTS)/scan_chains.txt \
	  OUT_DIR=$(CURDIR)/$(SRAM_DIR)) ) \
	  || { echo "FAIL: sram_paths.tcl ended in an error at $(1), see $(SRAM_DIR)/$(1).log"; exit 1; }
endef

check-sram-paths: $(ROUTED_SPEF) $(ROUTED_WIRES)
	rm -rf $(SRAM_DIR) && mkdir -p $(SRAM_DIR)
	@test -f $(LAYOUT_RESULTS)/scan_chains.txt || { echo "FAIL: no chain list $(LAYOUT_RESULTS)/scan_chains.txt"; exit 1; }
	$(call sram_path_step,SS)
	$(call sram_path_step,FF)
	python3 scripts/sram_paths.py $(SRAM_DIR) --layout $(LAYOUT_RESULTS)/$(ROUTED_STAGE).odb \
	  --limit $(SRAM_SLACK_LIMIT_PS) --out $(SRAM_DIR)/sram_paths.txt
