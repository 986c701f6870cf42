# Tool commands of the flow: synthesis by gatesyn, layout by laypnr through OpenROAD-flow-scripts,
# equivalence by eqcheck and simulation by poppy. The Makefile names only the variables below.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_VT ?= LVT RVT SLVT
SRAM_VIEWS := fakeram_256x128 fakeregfile_128x64

# Synthesis at the slow corner
slow_libs = $(foreach vt,$(SYNTH_VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
vt_tag = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
synth_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach m,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(m).lef)

# $(1) output folder, $(2) RTL files, $(3) parameters, $(4) SDC
define run_synthesis
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE=$(TECH_DIR)/dont_use_synthesis.txt \
	SYNTH_LIBS="$(slow_libs) $(foreach m,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)" \
	SYNTH_LEFS="$(synth_lefs)" SYNTH_TOP=$(TOP) SYNTH_PARAMS="$(3)" SYNTH_FILES="$(2)" SYNTH_SDC=$(4) \
	$(GATESYN) $(CURDIR)/tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# Generated cell lists without their comment lines: a whole list on one line, or its line $(2)
cell_list = $$(sed '/^\#/d' $(TECH_DIR)/$(1) | tr '\n' ' ')
cell_line = $$(sed '/^\#/d' $(TECH_DIR)/$(1) | sed -n $(2)p)

# Layout through OpenROAD-flow-scripts, one make target of that flow at a time
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/$(FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(call cell_list,dont_use.txt)" FILL_CELLS="$(call cell_list,fill_cells.txt)" \
  TAP_CELL_NAME="$(call cell_line,tap_cells.txt,1)" CTS_BUF_LIST="$(call cell_list,clock_cells.txt)" \
  TIEHI_CELL_AND_PORT="$(call cell_line,tie_cells.txt,1)" TIELO_CELL_AND_PORT="$(call cell_line,tie_cells.txt,2)"
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base
LAYOUT_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/base
LAYOUT_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base

# A constraint whose query finds nothing is only a warning in the layout tool: fail on it. $(1) logs
define no_unmatched_constraints
	! grep -H "WARNING STA-.*not found" $(1)
endef

# A script on a saved layout: $(1) script, $(2) log
define run_layout_script
	PROJECT_DIR=$(CURDIR) LAYOUT_RESULTS=$(CURDIR)/$(LAYOUT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence of the placed netlist with the RTL by eqcheck, scan held off (scan_en 0, scan_out left out of all three),
# in two proofs: RTL against the synthesized netlist, guided by the synthesis stages, then that netlist against the
# placed one. eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder
# of $(1) with its inputs in in/. $(2) RTL files, $(3) parameters.
equiv_libs = $(slow_libs) $(foreach m,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
equiv_common = "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(equiv_libs)))]" \
  "mode: replace" "golden_x: free" "clock: [clk_core, clk_disp]" "control_rule: off" "constants: {scan_en: 0}" \
  "threads: $(THREADS)" "budget_wall_s: 900"
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	LAYOUT_RESULTS=$(CURDIR)/$(LAYOUT_RESULTS) NETLIST_OUT=$(CURDIR)/$(1)/in/placed_scan.v \
	$(LAYPNR) -exit -no_init $(CURDIR)/tools/placed_netlist.tcl > $(1)/netlist.log 2>&1 || { tail $(1)/netlist.log; exit 1; }
	python3 $(CURDIR)/tools/drop_output.py scan_out < $(1)/in/placed_scan.v > $(1)/in/placed.v
	python3 $(CURDIR)/tools/drop_output.py scan_out < $(SYNTH_DIR)/$(TOP).v > $(1)/in/synth.v
	$(GATESYN) ref --top $(TOP) $(foreach l,$(equiv_libs),--lib $(l)) $(foreach p,$(3),-G $(p)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  $(equiv_common) "coarse_cells: true" "hints: ['$(CURDIR)/$(SYNTH_DIR)/stages']" > $(1)/rtl_synth.yaml
	printf '%s\n' "input_paths:" "  - ['in/synth.v', 'in/ref.v.boxes']" "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  $(equiv_common) > $(1)/synth_placed.yaml
	cd $$(cd $(1) && pwd -P) && for job in rtl_synth synth_placed; do \
	  $(EQCHECK) --config $$job.yaml > $$job.log 2>&1; status=$$?; grep -h "Verdict" $$job.log; \
	  test $$status -eq 0 || exit $$status; done
endef
comma := ,
empty :=
space := $(empty) $(empty)
