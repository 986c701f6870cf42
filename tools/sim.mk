# Simulator commands for the project's own simulations (Poppy)

POPPY ?= poppy
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_DIR := build/reset_x

# $(1) log, $(2) extra plusargs
define run_reset_x
	mkdir -p $(RESET_X_DIR)
	$(POPPY) sim $(RTL_FILES) rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x128.v $(STDCELL_MODELS) \
	  tests/reset_x/hosta_gpe_reset_x_tb.sv --top hosta_gpe_reset_x_tb --seed 1 $(2) > $(1) 2>&1
endef

# The locked testbench as the sign-off builds it in Verilator (--binary --timing), with the cell model of the clock
# gate read in place. The bench is $(1)/bench. $(1) build folder, $(2) top module or configuration, $(3) source
# list, $(4) log
define build_bench
	rm -rf $(1) && mkdir -p $(1)
	$(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(2) -Mdir $(1) -o bench -j 4 \
	  $(STDCELL_MODELS) -f $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
